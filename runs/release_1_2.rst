..
   ----------------------------------------------------------------------------
   release_1_2.rst  Release run of the lower-power block
   ----------------------------------------------------------------------------

=====================================
Run record: Release 1.2
=====================================

1. Run
======

Release 1.2 lowers power and cell count on the outline, limits and locked
testbench of release 1.1 (run record "Power and area of release 1.2"). The
release run ``release_1_2`` took a clean checkout of commit 2e6de80 with an
empty build folder through ``make signoff RUN=release_1_2 THREADS=8
SIGNOFF_FLAGS=--record``, which builds the layout and the hand-off views,
runs the whole sign-off and then every project check. The layout is byte
for byte that of the run ``cand`` (DEF sha256 9cf89d34486c), from which the
committed views were made, so ``rebuilt`` passed with 13 of 13 items.
``signoff run --release`` then judged the same build once more, with the
release bars.

2. Result
=========

The whole sign-off passes. The lines below are excerpts of its output::

    PASS  rebuilt      13 of 13 items passed, 1 s
    PASS  power        4 of 4 items passed, 349 s
    PASS  mutants      2 of 2 items passed, 414 s
            note: survivor 1 (all): rtl/sqm_metric.sv:477: u_metric.peak_work_mag is never reset
            note: survivor 11 (all): rtl/sqm_specavg.sv:195: [...] in the logic of u_specavg.specavg_busy
            note: survivor 16 (all): rtl/sqm_clkgate.sv:12: [...] of u_corr.g_tap[6].u_tap.u_hold0_gate.u_cell
            note: survivor 101 (control): rtl/sqm_fft.sv:99: [...] in the logic of u_fft.twiddle_issue
    PASS  rtl          7 of 7 items passed, 522 s
            note: not a full proof: 81 of 23203 compare points rest on 20000 random cycles (u_fft.product_re[0], [...] and 78 more)
    PASS  drc          3 of 3 items passed, 1646 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       2 of 2 items passed, 26 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS manakin_sqm: 31 passed; not applicable: frozen, levels, record

Both goals are met: 27.06 mW against 29.0 mW, and 39,687 placed cells
against 40,000. The record check was not compared in this run because the
run wrote the record. ``signoff run --release`` on the same build, which
compares it, passes too::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS manakin_sqm: 32 passed; not applicable: frozen, levels

At the release bars the DRC ran the main rules only (the kit's extra rules
are left out of a release of over 10,000 cells); the extra rules passed in
the release run itself. The mutant check caught 27 of the 30 mutants drawn
over all modules (bar 85%) and 19 of the 20 in control logic (bar 70%) in
both runs, with the survivors of release 1.1 under new numbers. The register
check left the same 81 points to random cycles as before. The pending list
is empty.

Every project check of ``make signoff`` passed: the hand-off views and their
check (``HANDOFF PASS``), the clock table at both corners, the scan shift
through all eight chains of 887 flops, the reset X check on both netlists,
the divider phase and sampling order tests, the final floorplan check
(longest pin-to-register wire 43.8 um), TopMetal2, every bench run in the
four-state simulator, and each check's bad case. The run took 37 minutes,
the release bars 14.

3. Before and after
===================

The main figures of the two release runs are shown below.

.. table:: Release 1.1 against release 1.2

   ==========================  ============  ============
   Figure                      release_1_1   release_1_2
   ==========================  ============  ============
   Power (mW)                  33.65         27.06
   Clock power (mW)            9.56          7.01
   Sequential power (mW)       20.04         16.12
   Placed standard cells       43,566        39,687
   Synthesized cells           33,658        32,274
   Cell area (um2)             836,876       795,297
   Setup slack, clk (ns)       +1.885        +1.306
   Hold slack (ns)             +0.121        +0.048
   Static IR drop, VDD         0.10%         0.05%
   Wire length (um)            2,248,100     2,191,503
   ==========================  ============  ============

Sign-off's power report groups the power as below (``make power-groups``).

.. table:: Power by group (mW)

   =================================================  ===========  ===========
   Group                                              release_1_1  release_1_2
   =================================================  ===========  ===========
   Flops and lockup latches                           20.042       16.120
   Clock tree buffers, root delay cells, clock muxes  9.471        6.926
   Logic                                              1.928        1.997
   SRAMs                                              1.357        1.360
   Buffers and inverters                              0.747        0.553
   Clock gates                                        0.085        0.086
   =================================================  ===========  ===========

.. table:: Flop power by unit (mW)

   =========================================  ===========  ===========
   Unit                                       release_1_1  release_1_2
   =========================================  ===========  ===========
   Correlator accumulators                    6.431        6.388
   Correlator addend stage and tap controls   3.172        0.374
   Correlator holding banks                   2.200        2.273
   Sample tap and delay line                  1.711        1.713
   CORDIC pipeline                            1.112        0.045
   Metric engine, other                       1.149        0.962
   FFT                                        1.060        1.059
   Correlator control and add passes          0.705        0.813
   =========================================  ===========  ===========

The addend stage's row keeps the restart and dump flags of each tap (72
flops); the shared sample register and the longer chip line (25 flops) count
with the correlator's control. The cells by step are shown below
(``make cell-breakdown``).

.. table:: Placed standard cells by step

   ============================  ===========  ===========
   Step                          release_1_1  release_1_2
   ============================  ===========  ===========
   Synthesized logic             33,061       32,334
   Clock trees                   1,322        1,373
   Hold repair                   3,003        848
   Slew and load repair          3,697        1,402
   Fanout repair                 987          1,622
   Scan enable and reset trees   -            1,934
   Timing repair                 1,324        0
   Port buffers                  159          159
   Scan                          13           13
   Antenna diodes                0            2
   Total                         43,566       39,687
   ============================  ===========  ===========

The worst setup slack of each path group in the functional mode at the slow
corner is shown below (``runs/reports/worst_paths.rst``).

.. table:: Worst setup slack by path group, func mode, slow corner (ns)

   ============  ===========  ===========
   Group         release_1_1  release_1_2
   ============  ===========  ===========
   clk           +1.885       +1.371
   clk_div2      +3.491       +2.796
   clk_div4      +2.047       +1.306
   aclk          +4.631       +4.558
   asynchronous  +2.598       +3.121
   path          +4.540       +4.334
   ============  ===========  ===========

The worst path of clk_div4 now runs from the lockup latch of scan chain 4,
on the falling edge of clk, through 161 fF of chain wire to the scan input
of a memory agent's flop (1.06 ns in the latch). clk's worst path is the
correlator loop, which now carries the broadcast sample and the inversion.

The clock table of both layouts at the slow corner, derated, is shown below
(``runs/reports/clock_table.rst``).

.. table:: Insertion delay and skew, slow corner, derated (ns)

   ========  ============  ==========  ========  ============  ==========  ========
   Clock     1.1 earliest  1.1 latest  1.1 skew  1.2 earliest  1.2 latest  1.2 skew
   ========  ============  ==========  ========  ============  ==========  ========
   clk       2.038         2.552       0.514     2.063         2.589       0.526
   clk_div2  2.109         2.523       0.413     2.120         2.514       0.394
   clk_div4  2.074         2.463       0.388     2.129         2.519       0.390
   aclk      2.230         2.476       0.246     2.259         2.507       0.248
   ========  ============  ==========  ========  ============  ==========  ========

The worst crossing skew is 0.353 ns (clk to clk_div2) against 0.330 ns
before, within 0.6 ns. clk's latest sink came 37 ps later and its skew 12 ps
larger, since its smaller leaves spread its arrivals; both stay within the
limits of 2.7 and 0.6 ns. The table's header names commit "2e6de80-dirty",
because ``--record`` had already written ``runs/signoff.csv`` in the same
checkout when the table was made.
