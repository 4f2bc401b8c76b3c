..
   ----------------------------------------------------------------------------
   release_1_1.rst  Release run of the block with the capture-mode tests
   ----------------------------------------------------------------------------

=====================================
Run record: Release 1.1
=====================================

1. Runs
=======

Release 1.1 changes tests and documents only. The testbench gained the
capture-mode operation of ``divider_phase`` and the check of the AXI
response fields in every cycle, and the specifications define both. The
RTL, constraints and flow are those of release 1.0.

The release run ``release_1_1`` took a clean checkout of commit 4e0e686 with
an empty build folder through ``make signoff RUN=release_1_1 THREADS=8``,
which builds the layout and the hand-off views, runs the whole sign-off and
then every project check. It took 42 minutes: synthesis to the final
layout under 2, the hand-off views about 5, the whole sign-off about 32
(the kit's DRC with its extra rules 32 of them, beside the other checks),
and the project checks about 3. The run rebuilt the layout of release 1.0
byte for byte (DEF sha256 f88999db260e).

``signoff run --release`` then judged the same build once more, with the
release bars (section 3).

2. Result
=========

The whole sign-off passes::

    PASS  mutants      2 of 2 items passed, 482 s
            note: survivor 2 (all): rtl/sqm_metric.sv:430: u_metric.peak_work_mag is never reset
            note: survivor 12 (all): rtl/sqm_specavg.sv:195: [...] in the logic of u_specavg.specavg_busy
            note: survivor 17 (all): rtl/sqm_clkgate.sv:12: [...] of u_corr.g_tap[6].u_tap.u_hold0_gate.u_cell
    PASS  rtl          7 of 7 items passed, 620 s
            note: not a full proof: 81 of 24928 compare points rest on 20000 random cycles (u_fft.product_re[0], [...] and 78 more)
    PASS  drc          3 of 3 items passed, 1931 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS manakin_sqm: 31 passed; not applicable: frozen, levels, faults

The mutant check caught 27 of the 30 mutants drawn over all modules (90%,
bar 85%) and 19 of the 20 in control logic (95%, bar 70%), with one more
replaced as proved equivalent. At release 1.0 it caught 25 and 18. The
capture-mode operation catches the scan clock input of the clk_div4 mux and
the retry path of the u_avg reader, and the response-field check the AXI
read data of a refused read. The survivors are peak_work_mag's reset, the
averager's busy term, the holding-bank gate of tap 6 with its clock
inverted, and in the control draw the FFT's twiddle issue, each with the
tests tried in the verification document, section 4.1. The pending list is
empty.

The register check left the same 81 points to random cycles as the release
1.0 run, so its first solver stage ran (Run record: rtl check of the
netlist, section 5).

Every other figure equals that of release 1.0, since the layout is the
same. The record check found every main figure within 2% of
``runs/signoff.csv``, and the figures differ from it only in rounding, so
the file was not renewed. The bench's twelve runs took 14.6 s of simulation
in the bench check.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - release_1_0
     - release_1_1
   * - Setup slack, slow corner (ns)
     - +1.885
     - +1.885
   * - Hold slack, fast corner (ns)
     - +0.121
     - +0.121
   * - Power, workload run (mW)
     - 33.65
     - 33.65
   * - IR drop (VDD)
     - 0.10%
     - 0.10%
   * - Mutants, all modules
     - 25 of 30
     - 27 of 30
   * - Mutants, control logic
     - 18 of 20
     - 19 of 20
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - Undecided points of the register check
     - 81
     - 81
   * - Verdict
     - SIGNOFF OPEN
     - SIGNOFF PASS

Every project check of ``make signoff`` passed: the clock table and its
failing case, the scan shift through all eight chains and its failing case,
the reset X check on the RTL and the final netlist, the divider phase test,
the sampling order test and its failing case, the floorplan check of the
final layout, the TopMetal2 check and its failing case, the four-state
bench, the hand-off views and their failing cases, the cell breakdown and
the worst paths. The clock table and the worst paths in ``runs/reports``
were written again by this run, with the same figures.

The hand-off views are unchanged. The ``[[rebuilt]]`` check of the sign-off
found the 13 committed text views (LEF, six Liberty files and six SDC
files) equal to those that the run built (13 of 13 items).

3. Release bars
===============

``signoff run --release`` on the same build, with its own output folder,
took 14 minutes and also passes::

    PASS  drc          3 of 3 items passed, 842 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS manakin_sqm: 31 passed; not applicable: frozen, levels, faults

Every check gave the same result and the same figures as in the release
run. The mutant check lists the same four survivors, and the register check
the same 81 undecided points. At the release bars the DRC runs the kit's
main rules only, because the block has over 10,000 cells. The extra rules
ran in the release run's own sign-off and passed (section 2). Density is
checked by neither, and is measured for the integration notes by ``make
handoff-density``.

4. Not checked
==============

The layout is that of release 1.0, so no new layout figure was measured.
Capture mode is not timed. The capture-mode operation checks transfers on
an idle slave only, and the RTL runs alone show silicon's sampling order at
shared clock edges. The survivors above stay, with their reasons.
