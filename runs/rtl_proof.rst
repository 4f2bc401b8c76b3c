..
   ----------------------------------------------------------------------------
   rtl_proof.rst  Register pairing of the rtl check on the CORDIC
   ----------------------------------------------------------------------------

=====================================
Run record: rtl check of the netlist
=====================================

1. Run
======

The netlist of ``make synth`` at commit eb6f0ed was judged by the rtl check
alone (``signoff run --only rtl -j 3``), with a copy of the sign-off
configuration that leaves out the ``[[retimed]]`` entry of the metric engine.
The check reads its netlist from a DEF, so the synthesized netlist was read
into an empty floorplan by OpenROAD and written as an unplaced DEF. The
check took about 3 minutes a run. Without the entry it fails as in the first
whole sign-off::

    FAIL  rtl          5 of 6 items passed, 86 s
          fail registers: 111 of 7738 registers' next states differ from the RTL:
          u_metric.check_count[0], u_metric.check_count[1], ... and 106 more

2. Cause
========

The 111 registers are the 17 valid flags of the CORDIC
(``u_metric.u_cordic.valid_stage``), the 85 registers that load from
``cordic_valid`` (``check_count``, ``fail_work``, ``previous_mag``,
``peak_work_mag``, ``peak_work_phase``, ``tap_done``) and the 9 that load
from ``cordic_ahead`` (``issue_count``, ``mask_en``). Synthesis kept each
of them under its own name and moved none, and the logic traced in the
netlist is that of the RTL. For example, ``tap_done`` loads
``valid_stage[16] & (check_count == 23)`` and ``valid_stage[0]`` loads
``word_new & second_pass & word_index[0]``.

The flags are a one-bit unpacked array with an ascending range,
``valid_stage [STAGES + 1]``, which is ``[0:16]``. Synthesis names each bit
by its element, so ``valid_stage[0]`` holds the CORDIC input. The check reads
the RTL with Yosys and its slang front end, which flattens the array into one
vector with element 0 in bit 16, and pairs registers by that bit number. The
netlist's ``valid_stage[k]`` was therefore compared with element 16 - k of
the RTL, and every reader of the flags differed with it. The wider arrays of
the same module (``x_stage``, ``y_stage``, ``z_stage``) carry a second index
and paired correctly. No other one-bit unpacked array is in the RTL.

The cause was confirmed twice. A copy of the netlist with the 17 names
reversed passed the check with no entry. The RTL with the array declared
``[STAGES:0]``, in a scratch copy of the repository, gave the same netlist
byte for byte, and that netlist passed with no entry. The earlier reading,
that synthesis rebuilt the engine's control from invariants of its reachable
states, was wrong.

3. Fix
======

Synthesis needs no new setting. The array is now declared ``[STAGES:0]`` in
the RTL, which gives the same netlist byte for byte, and the ``[[retimed]]``
entry is removed from the sign-off configuration. Two synthesis settings were tried and not taken
(their names are in Manakin-SQM tools, section 4):

- Naming the bits of every unpacked array as the check's reader does also
  passes with no entry, but it renames registers that drive a module output
  (the second stages of the synchronizers among them) and changes 249 cells.
  It also warned of an unknown value at ``s_axi_bvalid`` in runs from
  power-up.
- Leaving out the rewrites that are hardest to prove cost 435 cells and left
  the 81 unproved registers unchanged.

The equivalence checker proved the synthesized netlist equal to the RTL, with
the scan outputs removed from both and ``scan_en`` held at 0, as the
Makefile's ``equivalence`` target does on the placed netlist (exit 0, 12 s).
It proved the same netlist equal to the RTL with the array declared
``[STAGES:0]`` (exit 0), and it rejected a copy in which the gate before
``tap_done`` was inverted (exit 1).

4. Results
==========

The table below gives the rtl check on each netlist and configuration. The
cells and area are those of the synthesis report, and the slack is that of
the synthesis estimate of the layout on clk (8.50 ns). Every passing run
left 81 registers to 64 random runs of 20,000 cycles, with no difference
found, and proved the others (7,657 of 7,738, or 7,598 of 7,679 with the
array bits named as the check reads them).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Entry
     - Cells
     - Area (um2)
     - Slack (ns)
     - rtl check
   * - Committed RTL and settings
     - none
     - 33,574
     - 1,461,790
     - +0.030
     - FAIL, 111 registers differ
   * - Committed RTL and settings (before)
     - ``u_metric.*``
     - 33,574
     - 1,461,790
     - +0.030
     - PASS, 81 on random runs
   * - Committed RTL and settings (after)
     - ``u_metric.u_cordic.valid_stage``
     - 33,574
     - 1,461,790
     - +0.030
     - PASS, 81 on random runs
   * - The 17 flag names reversed
     - none
     - 33,574
     - 1,461,790
     - +0.030
     - PASS, 81 on random runs
   * - Array declared ``[STAGES:0]``
     - none
     - 33,574
     - 1,461,790
     - +0.030
     - PASS, 81 on random runs
   * - Array bits named as the check reads them
     - none
     - 33,325
     - 1,459,276
     - +0.039
     - PASS, 81 on random runs
   * - Hard rewrites left out, array ``[STAGES:0]``
     - none
     - 34,009
     - 1,465,700
     - +0.041
     - PASS, 81 on random runs

The 81 registers load from products: ``u_fft.product_re``
(16), ``u_fft.write_data`` (16), ``u_metric.fail_work`` (24, through the
mask ratios) and ``u_specavg.power_read`` (25). The check's solver leaves
them undecided within its budget, and no entry or setting above changed
them.

5. Runs on the final layout
===========================

In a whole sign-off the check judges the final netlist, read from the final
DEF with the scan flops and the layout's buffers. Its first solver stage
proves most points together, and what it leaves goes to a second stage. On
a loaded machine the first stage gave no result (its log stayed empty), so
the undecided points of a run depend on how much of the machine the check
gets, not only on the design. The check's own time limits are not
documented, so this is what the runs below show rather than a rule. This was shown on one layout (DEF sha256 f88999db260e, the release
1.0 layout) by two runs of the check alone: ``rtl_idle`` on an otherwise
quiet machine, and ``rtl_loaded`` pinned to one core that three busy loops
shared.

.. list-table::
   :header-rows: 1

   * - Run
     - Time (s)
     - First stage
     - Undecided points
     - Registers on random cycles
   * - ``release_1_0`` (whole sign-off, commit e805021)
     - -
     - ran
     - 81 of 24,928
     - ``u_fft.product_re`` (16), ``u_fft.write_data`` (16),
       ``u_metric.fail_work`` (24), ``u_specavg.power_read`` (25)
   * - ``rtl_idle`` (check alone, commit 1a3a692)
     - 235
     - ran, 96 s
     - 81 of 24,928
     - the same 81
   * - ``rtl_loaded`` (check alone on a quarter of a core, commit 1a3a692)
     - 702
     - no result, empty log
     - 107 of 24,928
     - the same 81, ``u_corr.hold_word_q`` (24),
       ``u_specavg.power_read[5]`` and ``[6]``

The whole sign-off on a clean checkout of commit 1a3a692, with the same
layout, reported 107 undecided points with ``u_corr.hold_word_q`` among them,
as ``rtl_loaded`` does. ``hold_word_q`` selects one word of the 48 gated
holding banks, and the first stage proves it whenever it runs. When that
stage gives no result the second stage leaves its 24 bits undecided, so the
holding banks and their clock gates are not the cause. The undecided points
still pass 64 random runs of 20,000 cycles in every run.

In short, the check proves every register of the block apart from 81 that
load from products (the FFT's butterfly product and write data, the metric
engine's mask ratios, and the averager's power read) in a run that gives its
first stage the time it needs. Those 81 rest on random cycles. On a loaded
machine up to 26 more registers, those of the correlator's add-pass word and
two bits of the power read, rest on random cycles as well. Each release run
gives its own count in its run record.

6. Not checked
==============

The runs of section 4 judged the synthesized netlist and those of section 5
the final one. The registers listed there rest on random runs only. The
first whole sign-off's record gives the earlier reading of the cause, which
this record corrects.
