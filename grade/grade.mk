# -----------------------------------------------------------------------------
# grade.mk  Release 1.4: the 143.22 MHz speed grade of the release 1.3 function
# -----------------------------------------------------------------------------

GRADE_DIR = $(BUILD)/143
GRADE_SDC = constraints/func_143.sdc

# =============================================================================
# Every endpoint at the grade's periods
# =============================================================================

# Every endpoint of a routed layout, timed with the grade's constraints in
# both modes, at the slow and fast corners, one corner a session, with the
# worst path through each group of ports. Parasitics are those of a sign-off
# run of that layout, which make signoff leaves in its output folder. The
# cell library is read twice: from the folder that sign-off reads, and from
# the kit's folder that the layout flow reads.
ENDPOINT_LIBS = signoff kit
LIB_DIR_signoff = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
LIB_DIR_kit     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

# $(call endpoint_runs,ODB,SPEF_DIR,OUT_DIR,TITLE[,FUNC_SDC]): the grade's
# functional constraints unless another file is named
define endpoint_runs
	mkdir -p $(3)
	for lib in $(ENDPOINT_LIBS); do \
	    for mode in func shift; do \
	        for corner in slow fast; do \
	            case $$corner in slow) spef=$(2)/slow_1p08V_125C.spef;; fast) spef=$(2)/fast_1p32V_m40C.spef;; esac; \
	            case $$mode in func) sdc=$(or $(5),$(GRADE_SDC));; shift) sdc=$(SDC_SHIFT);; esac; \
	            case $$lib in signoff) dir=$(LIB_DIR_signoff);; kit) dir=$(LIB_DIR_kit);; esac; \
	            test -s $$spef || { echo "no parasitics $$spef: run make signoff first"; exit 1; }; \
	            LIB_DIR=$$dir LIB_NAME=$$lib MODE_NAME=$$mode DEF_FILE=$(1:.odb=.def) SPEF_FILE=$$spef SDC_FILE=$$sdc \
	                CORNER=$$corner REPORT_FILE=$(3)/$${lib}_$${mode}_$$corner.txt \
	                openroad -exit -no_init -threads $(THREADS) grade/endpoints.tcl > $(3)/$${lib}_$${mode}_$$corner.log 2>&1 \
	                || { tail -5 $(3)/$${lib}_$${mode}_$$corner.log; exit 1; }; \
	        done; \
	    done; \
	done
	RUN=$(RUN) $(PYTHON) grade/endpoint_table.py "$(4)" \
	    $(foreach lib,$(ENDPOINT_LIBS),$(foreach mode,func shift,$(foreach corner,slow fast,\
	    $(3)/$(lib)_$(mode)_$(corner).txt))) > $(3)/endpoints.rst
	cat $(3)/endpoints.rst
endef

# The routed release 1.3 layout, before any work on the grade
grade-baseline: $(BUILD)/eco/final/$(TOP).odb grade/endpoints.tcl grade/endpoint_table.py
	$(call endpoint_runs,$<,$(BUILD)/signoff/$(TOP)_eco/parasitics,$(GRADE_DIR)/baseline,Release 1.3 layout at the grade's periods)

# The grade's own final layout, after its sign-off run, for its run record
grade-endpoints: $(GRADE_DIR)/final/$(TOP).odb grade/endpoints.tcl grade/endpoint_table.py
	$(call endpoint_runs,$<,$(BUILD)/signoff/$(TOP)_143/parasitics,$(GRADE_DIR)/endpoints,The grade's final layout)
	mkdir -p runs/reports && cp $(GRADE_DIR)/endpoints/endpoints.rst runs/reports/endpoints_143.rst

.PHONY: grade-baseline grade-endpoints

# =============================================================================
# The grade's copy of the sources
# =============================================================================

# The release 1.3 copy (eco/series on the frozen sources), then every patch
# of grade/series in order. With no patch listed, the grade's RTL is release
# 1.3's.
GRADE_SRC     = $(GRADE_DIR)/src
GRADE_STAMPS  = $(GRADE_DIR)/src_stamps
GRADE_PATCHES = $(addprefix grade/,$(shell grep -v '^\#' grade/series))

$(eval $(call content_stamp,grade_src,grade/series $(GRADE_PATCHES)))
$(GRADE_STAMPS)/grade_src.sha256: $(ECO_STAMPS)/eco_src.sha256 $(STAMPS)/grade_src.sha256
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC) $(GRADE_STAMPS)
	cp -r $(ECO_SRC)/. $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do \
	    patch -d $(GRADE_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cat $^ > $@

grade-src: $(GRADE_STAMPS)/grade_src.sha256

GRADE_RTL_FILES = $(shell test -f $(GRADE_SRC)/design.json && $(PYTHON) -c \
    'import json; print(" ".join(json.load(open("$(GRADE_SRC)/design.json"))["files"]))')

# =============================================================================
# Synthesis at the grade's periods
# =============================================================================

GRADE_SYNTH_DIR = $(GRADE_DIR)/synth
GRADE_NETLIST   = $(GRADE_SYNTH_DIR)/$(TOP).v

$(GRADE_STAMPS)/grade_rtl.sha256: $(GRADE_STAMPS)/grade_src.sha256
	cd $(GRADE_SRC) && sha256sum rtl/*.sv > $(CURDIR)/$@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_NETLIST): $(GRADE_STAMPS)/grade_rtl.sha256 $(SYNTH_SCRIPT) $(GRADE_SDC) tools/tools.mk
	rm -rf $(GRADE_SYNTH_DIR) && mkdir -p $(GRADE_SYNTH_DIR)
	$(call synth_run,$(GRADE_SYNTH_DIR),$(GRADE_SDC),$(GRADE_RTL_FILES)) 2>&1 | tee $(GRADE_SYNTH_DIR)/synth.log
	test -s $@

grade-synth: $(GRADE_NETLIST)

.PHONY: grade-src grade-synth

# =============================================================================
# Reset X check of the grade's RTL and synthesis
# =============================================================================

grade-reset-xcheck: XCHECK_ROOT = $(GRADE_SRC)/
grade-reset-xcheck: $(GRADE_NETLIST)
	XCHECK_DIR=$(GRADE_DIR)/xcheck $(XCHECK) rtl $(GRADE_RTL_FILES)
	XCHECK_DIR=$(GRADE_DIR)/xcheck $(XCHECK) netlist $(GRADE_NETLIST)

# The starting utilization of the grade's global placement, with every other
# floorplan rule, as continuous integration judges it
grade-check-floorplan:
	$(MAKE) --no-print-directory VARIANT=143 $(GRADE_DIR)/flow/3_3_place_gp.def
	$(MAKE) --no-print-directory VARIANT=143 check-floorplan DEF=$(GRADE_DIR)/flow/3_3_place_gp.def

.PHONY: grade-reset-xcheck grade-check-floorplan

# =============================================================================
# Continuous integration of the grade
# =============================================================================

# Synthesis at the grade's periods through global placement, with the
# constraint and floorplan checks, equivalence of the placed netlist to the
# grade's RTL, and sign-off's early run on the placement
grade-ci:
	$(MAKE) --no-print-directory VARIANT=143 ci-flow equivalence early-signoff

.PHONY: grade-ci

# =============================================================================
# Picture of the grade's routed layout
# =============================================================================

doc/figures/routed_143.png: $(GRADE_DIR)/final/$(TOP).def flow/layout_image.tcl
	DEF_FILE=$< IMAGE_FILE=$(abspath $@) IMAGE_WIDTH=400 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/layout_image.tcl
