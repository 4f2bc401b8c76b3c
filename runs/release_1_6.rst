..
   ----------------------------------------------------------------------------
   release_1_6.rst  Release run of release 1.6
   ----------------------------------------------------------------------------

=====================================
Run record: Release 1.6
=====================================

1. Run
======

Run ``release_1_6``: a clean clone of commit fed3532 with an empty build
folder, ``make signoff RUN=release_1_6 THREADS=8 SIGNOFF_FLAGS=--record``,
175 minutes on 15 cores. It built and signed off the five configurations in
turn: release 1.2 (frozen), the release 1.3 ECO, the 143.22 MHz grade, the
compact derivative and the single-port derivative, each with its hand-off
views and the project's own checks. A CI run on another clone shared the
machine for its first 19 minutes.

.. table:: Result of the release run

   ==========================  ===================  ==================================  ==================
   Configuration               Layout (DEF sha256)  Sign-off                            Project checks
   ==========================  ===================  ==================================  ==================
   Release 1.2 (frozen)        9cf89d34486c         SIGNOFF PASS, 31 checks             all passed
   Release 1.3 (ECO)           2dd2215f4676         SIGNOFF PASS, 32 checks             all passed
   143.22 MHz grade            224192ae15d6         SIGNOFF PASS, 31 checks             all passed
   Compact derivative          4b098c8538b2         SIGNOFF PASS, 31 checks             all passed
   Single-port derivative      cdc730118920         SIGNOFF PASS, 31 checks             all passed
   ==========================  ===================  ==================================  ==================

The release 1.2 to 1.5 layouts were rebuilt byte for byte, and their
committed views equal the fresh ones, so nothing that the derivative added
or changed (its own flow settings and hooks, the Makefile's stamps, the
endpoint and tree level scripts) changed any of them. Their sign-off figures
equal those of run release_1_5. The derivative's layout has the same digest
as that of the working runs p1_final_2 and p1_signoff_2, built in another
checkout. The record check is not compared in the run that writes the
record. The whole run is one commit's: no check was run again on another.

2. Figures of the single-port derivative
========================================

.. table:: Sign-off figures of the single-port derivative (run release_1_6)

   ===================================  ===========================================================
   Figure                               Value
   ===================================  ===========================================================
   Setup, func, slow                    +0.781 ns (clk, ``u_corr.g_tap[22].u_tap.acc_i[23]``)
   Hold, worst                          +0.025 ns (shift, fast); func fast +0.058 ns
   Capture port, slow, setup            read +0.890, request and enable +4.072, word to FFT +6.167 ns
   Port paths, slow, setup              tap_* +3.374, alarm +3.435, AXI in +6.201, out +6.710 ns
   Insertion clk / clk_div2 / clk_div4  2.580 / 2.645 / 2.597 ns (limits 2.7, 3.2, 3.2)
   Skew, domain / crossing              0.440 / 0.489 ns (limit 0.6)
   Clock slew, func / shift             0.154 / 0.727 ns (limits 0.255 / 1.2)
   Power, workload, typical             26.74 mW (goal 29.0)
   Placed standard cells                39,423 (goal 40,000)
   Die                                  2,810,798 um2 (limit 2,840,000)
   IR drop                              0.07%
   Mutants                              26 of 30, 19 of 20
   Snapshot, alarm latency              4,657 clk_div2 cycles; 268 clk_div4 cycles on the RTL,
                                        271 on the netlists
   Scan chains                          7 of 896 flops and 1 of 895, shifted without error
   DRC, LVS                             clean (main and extra rules)
   ===================================  ===========================================================

The project checks of the derivative all passed: clock table at both
corners and its failing case, clock slew and its failing case, scan shift
and its failing case, reset X check of the RTL, synthesis and final
netlist, divider phase, sampling order, the capture port tests
(``1p-port-order``, ``1p-port-order-fails``, ``1p-port-conflict-fails``,
``1p-port-word-fails``, ``1p-port-modes``), both floorplan checks, the
TopMetal2 check, the hand-off check's failing case, the cell breakdown and
power groups, the worst paths, every endpoint with both libraries, the
first tree at both corners and the tree levels with their failing case.

The reports of the run: ``runs/reports/clock_table_1p.rst``,
``runs/reports/clock_table_1p_first_tree.rst``,
``runs/reports/worst_paths_1p.rst``, ``runs/reports/endpoints_1p.rst``,
``runs/reports/tree_levels_1p.rst`` and
``runs/reports/power_groups_1p.txt``, with those of the other four
configurations renewed under this run's name. The endpoint reports of
releases 1.2 to 1.5 changed, because the endpoint script now runs in
sign-off's timer (review T-6): their worst slacks now equal sign-off's. The
compact derivative's tree level report changed with the estimate priced as
sign-off extracts (review T-7): one level over 15%, a routing detour, where
run release_1_5 gave five. ``runs/signoff.csv`` gains the single-port
derivative's rows.

3. Release sign-off of the derivative
=====================================

``signoff run signoff/manakin_sqm_1p.toml --release --out
build/signoff/1p_release`` on the same build folder and commit, after the
record was written: SIGNOFF PASS with 32 checks, the record check comparing
17 of 17 figures with ``runs/signoff.csv`` and ``rebuilt`` 13 of 13 views,
in 10 minutes.
