..
   ----------------------------------------------------------------------------
   release_1_7.rst  Release run of release 1.7
   ----------------------------------------------------------------------------

=======================
Run record: Release 1.7
=======================

1. Run
======

Run ``release_1_7``: a clean clone of commit 55d609c with an empty build
folder, ``make signoff RUN=release_1_7 THREADS=8 SIGNOFF_FLAGS=--record``,
200 minutes on 15 cores. It built and signed off the six configurations in
turn: release 1.2 (frozen), the release 1.3 ECO, the 143.22 MHz grade, the
compact derivative, the single-port derivative (release 1.6) and the
release 1.7 ECO on it, each with its hand-off views and the project's own
checks. A CI run on another clone (commit 357e41c) shared the machine for
14 minutes of it.

.. table:: Result of the release run

   ==========================  ===================  ==================================  ==================
   Configuration               Layout (DEF sha256)  Sign-off                            Project checks
   ==========================  ===================  ==================================  ==================
   Release 1.2 (frozen)        9cf89d34486c         SIGNOFF PASS, 31 checks             all passed
   Release 1.3 (ECO)           2dd2215f4676         SIGNOFF PASS, 32 checks             all passed
   143.22 MHz grade            224192ae15d6         SIGNOFF PASS, 31 checks             all passed
   Compact derivative          4b098c8538b2         SIGNOFF PASS, 31 checks             all passed
   Single-port derivative      cdc730118920         SIGNOFF PASS, 31 checks             all passed
   Release 1.7 (ECO)           c9148ba4e07c         SIGNOFF PASS, 32 checks             all passed
   ==========================  ===================  ==================================  ==================

The release 1.2 to 1.6 layouts were rebuilt byte for byte, their committed
views equal the fresh ones, and their sign-off figures and reports equal
those of run release_1_6, so nothing that release 1.7 added or changed
(the ECO's make include and scripts, the derivatives' failing cases under
names of their own) changed any of them. The release 1.7 layout has the
digest of the working run e17_signoff1, and every report of this run
equals that run's but for the run's name. The record writes the same
figures as that run did, so ``runs/signoff.csv`` is unchanged. make
printed no overriding recipe. The record check is not compared in the run
that writes the record. The whole run is one commit's: no check was run
again on another.

2. Figures of release 1.7
=========================

.. table:: Sign-off figures of release 1.7 (run release_1_7)

   ===================================  ===========================================================
   Figure                               Value
   ===================================  ===========================================================
   Change to the release 1.6 layout     7 cells added, 1 removed, 0 resized, 0 moved (goal 0),
                                        16 nets routed again
   Setup, func, slow                    +0.781 ns (clk, ``u_corr.g_tap[22].u_tap.acc_i[23]``)
   Hold, worst                          +0.028 ns (shift, fast)
   Hold with the kit's library          +0.001 ns (shift, fast, ``u_axi.w_data[17]``), no
                                        failing endpoint in either mode at either corner
   Port paths, slow, setup              tap_* +3.374, alarm +3.435, AXI in +6.146, out +6.710 ns
   Insertion clk / clk_div2 / clk_div4  2.580 / 2.645 / 2.597 ns (limits 2.7, 3.2, 3.2)
   Skew, domain / crossing              0.440 / 0.489 ns (limit 0.6)
   Clock slew, func / shift             0.154 / 0.727 ns (limits 0.255 / 1.2)
   Power, workload, typical             26.75 mW (goal 29.0)
   Placed standard cells                39,429 (goal 40,000): 32,172 of synthesized logic and
                                        7 of the ECO, the rest as release 1.6
   Die                                  2,810,798 um2 (limit 2,840,000)
   IR drop                              0.07%
   Mutants                              26 of 30, 19 of 20
   Snapshot, alarm latency              4,657 clk_div2 cycles; 268 clk_div4 cycles
   Scan chains                          7 of 896 flops and 1 of 895, shifted without error
   DRC, LVS                             clean
   ===================================  ===========================================================

The project checks of release 1.7 all passed: clock table at both corners
and its failing case, clock slew and its failing case, scan shift and its
failing case, the reset X check with ID 0x53514D03 on the copy's RTL,
synthesis and final netlist, divider phase, sampling order, the capture
port's order tests and the mode changes with the group of a cleared
``HOLD`` on the copy (``1p-eco-port-order``, ``1p-eco-port-modes``), the
copy's model tests, case check and twelve bench runs, the final floorplan
check, the TopMetal2 check, the hand-off check's failing case, the cell
breakdown and power groups, the worst paths, the timing through every
changed cell before and after with both libraries (none negative after),
and every endpoint with both libraries.

The reports of the run: ``runs/reports/clock_table_1p_eco.rst``,
``runs/reports/worst_paths_1p_eco.rst`` and
``runs/reports/endpoints_1p_eco.rst``, with those of the other five
configurations renewed under this run's name.

3. Release sign-off of release 1.7
==================================

``signoff run signoff/manakin_sqm_1p_eco.toml --release --out
build/signoff/1p_eco_release`` on the same build folder and commit, after
the record was written: SIGNOFF PASS with 33 checks, the record check
comparing 17 of 17 figures with ``runs/signoff.csv``, ``rebuilt`` 13 of 13
views, ``frozen`` 7 of 7 items and the three faults caught, in 12 minutes.
