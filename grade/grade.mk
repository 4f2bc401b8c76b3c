# -----------------------------------------------------------------------------
# grade.mk  Release 1.4: the 143.22 MHz speed grade of the release 1.3 function
# -----------------------------------------------------------------------------

GRADE_DIR = $(BUILD)/143
GRADE_SDC = constraints/func_143.sdc

# =============================================================================
# Release 1.3 layout at the grade's periods
# =============================================================================

# Every endpoint of the routed release 1.3 layout, timed with the grade's
# constraints in both modes, at the slow and fast corners, one corner a
# session. Parasitics are those of the release 1.3 sign-off run, which make
# signoff leaves in its output folder. The cell library is read twice: from
# the folder that sign-off reads, and from the kit's folder that the layout
# flow reads.
BASELINE_DIR  = $(GRADE_DIR)/baseline
BASELINE_SPEF = $(BUILD)/signoff/$(TOP)_eco/parasitics
BASELINE_LIBS = signoff kit
LIB_DIR_signoff = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
LIB_DIR_kit     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
BASELINE_SPEF_slow = $(BASELINE_SPEF)/slow_1p08V_125C.spef
BASELINE_SPEF_fast = $(BASELINE_SPEF)/fast_1p32V_m40C.spef
BASELINE_SDC_func  = $(GRADE_SDC)
BASELINE_SDC_shift = $(SDC_SHIFT)

grade-baseline: $(BUILD)/eco/final/$(TOP).odb grade/endpoints.tcl grade/endpoint_table.py
	mkdir -p $(BASELINE_DIR)
	for lib in $(BASELINE_LIBS); do \
	    for mode in func shift; do \
	        for corner in slow fast; do \
	            case $$corner in slow) spef=$(BASELINE_SPEF_slow);; fast) spef=$(BASELINE_SPEF_fast);; esac; \
	            case $$mode in func) sdc=$(BASELINE_SDC_func);; shift) sdc=$(BASELINE_SDC_shift);; esac; \
	            case $$lib in signoff) dir=$(LIB_DIR_signoff);; kit) dir=$(LIB_DIR_kit);; esac; \
	            test -s $$spef || { echo "no parasitics $$spef: run make signoff first"; exit 1; }; \
	            LIB_DIR=$$dir LIB_NAME=$$lib ODB_FILE=$< SPEF_FILE=$$spef SDC_FILE=$$sdc CORNER=$$corner \
	                REPORT_FILE=$(BASELINE_DIR)/$${lib}_$${mode}_$$corner.txt \
	                $(call pnr_run,grade/endpoints.tcl) > $(BASELINE_DIR)/$${lib}_$${mode}_$$corner.log 2>&1 \
	                || { tail -5 $(BASELINE_DIR)/$${lib}_$${mode}_$$corner.log; exit 1; }; \
	        done; \
	    done; \
	done
	$(PYTHON) grade/endpoint_table.py "Release 1.3 layout at the grade's periods" \
	    $(foreach lib,$(BASELINE_LIBS),$(foreach mode,func shift,$(foreach corner,slow fast,\
	    $(BASELINE_DIR)/$(lib)_$(mode)_$(corner).txt))) > $(BASELINE_DIR)/endpoints.rst
	cat $(BASELINE_DIR)/endpoints.rst

.PHONY: grade-baseline
