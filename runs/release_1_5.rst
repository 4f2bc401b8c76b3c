..
   ----------------------------------------------------------------------------
   release_1_5.rst  Release run of release 1.5
   ----------------------------------------------------------------------------

=====================================
Run record: Release 1.5
=====================================

1. Run
======

Run ``release_1_5``: a clean clone of commit cdb1bef with an empty build
folder, ``make signoff RUN=release_1_5 THREADS=8 SIGNOFF_FLAGS=--record``,
121 minutes on 15 cores. It built and signed off the four configurations in
turn: release 1.2 (frozen), the release 1.3 ECO, the 143.22 MHz grade and
the compact derivative, each with its hand-off views and the project's own
checks.

.. table:: Result of the release run

   ==========================  ===================  ==================================  ==================
   Configuration               Layout (DEF sha256)  Sign-off                            Project checks
   ==========================  ===================  ==================================  ==================
   Release 1.2 (frozen)        9cf89d34486c         SIGNOFF PASS, 31 checks             all passed
   Release 1.3 (ECO)           2dd2215f4676         SIGNOFF PASS, 32 checks             all passed
   143.22 MHz grade            224192ae15d6         SIGNOFF PASS, 31 checks             all passed
   Compact derivative          4b098c8538b2         SIGNOFF PASS, 31 checks             all passed
   ==========================  ===================  ==================================  ==================

The release 1.2, 1.3 and 1.4 layouts were rebuilt byte for byte, and their
committed views equal the fresh ones, so the scripts that the derivative
shares with them (the outline and decoupling total now read from the flow
settings, the floorplan check, the endpoint runs) changed none of them.
Their figures equal those of run release_1_4. The derivative's layout has
the same digest as that of run compact_1, built in another checkout, so the
flow repeats exactly at 8 threads. The record check is not compared in the
run that writes the record. The whole run is one commit's: no check was run
again on another.

2. Figures of the derivative
============================

.. table:: Sign-off figures of the compact derivative (run release_1_5)

   ===================================  ===========================================================
   Figure                               Value
   ===================================  ===========================================================
   Setup, func, slow                    +1.003 ns (clk, ``u_corr.g_tap[11].u_tap.acc_i[23]``)
   Hold, worst                          +0.045 ns (shift, fast); func fast +0.051 ns
   Port paths, slow, setup              tap_* +3.168, alarm +3.055, AXI in +6.396, out +6.060 ns
   Insertion clk / clk_div2 / clk_div4  2.574 / 2.551 / 2.494 ns (limits 2.7, 3.2, 3.2)
   Skew, domain / crossing              0.513 / 0.345 ns (limit 0.6)
   Clock slew, func / shift             0.154 / 0.732 ns (limits 0.255 / 1.2)
   Power, workload, typical             26.91 mW (goal 29.0)
   Placed standard cells                39,567 (goal 40,000)
   Die                                  2,469,706 um2 (limit 2,480,000)
   IR drop                              0.14%
   Mutants                              27 of 30, 19 of 20
   Snapshot, alarm latency              4,657 clk_div2, 271 clk_div4 cycles
   DRC, LVS                             clean (main and extra rules)
   ===================================  ===========================================================

The derivative's layout holds 39,567 standard cells: 32,233 of synthesized
logic, 1,342 of the clock trees, 723 hold, 1,592 slew and load and 1,563
fanout buffers, 1,935 in the scan enable and reset trees, 159 port buffers,
15 of scan and 5 antenna diodes, with 14,888 decap and 43,430 fill cells
besides (``make cell-breakdown VARIANT=compact``). Its 26.91 mW are
16.13 mW in the flops, 6.84 mW in the clock trees, 1.96 mW in logic,
1.36 mW in the SRAMs and 0.52 mW in repair and synthesis buffers (``make
power-groups VARIANT=compact``); release 1.3 draws 27.09 mW on the same
workload.

The reports of the run: ``runs/reports/clock_table_compact.rst``,
``runs/reports/clock_table_compact_first_tree.rst``,
``runs/reports/worst_paths_compact.rst``,
``runs/reports/endpoints_compact.rst``,
``runs/reports/tree_levels_compact.rst`` and
``runs/reports/power_groups_compact.txt``, the endpoints of releases 1.2 and
1.3 (``runs/reports/endpoints.rst``, ``runs/reports/endpoints_eco.rst``),
and those of releases 1.2, 1.3 and the grade renewed under this run's name
with unchanged content. ``runs/signoff.csv`` gains the derivative's rows.
The tree level report was written once more after the run, by run
tree_levels_2 (commit 5855c1c) on the same layout and sign-off parasitics,
only to add its generator line; its figures are those of this run.
Commit 0688ae2 then added a plain flop and signal layers out of range to the
derivative's floorplan failing case, which CI runs; no layout input
changed.

3. Release sign-off of the derivative
=====================================

``signoff run signoff/manakin_sqm_compact.toml --release --out
build/signoff/compact_release`` on the same build folder and commit, after
the record was written: SIGNOFF PASS with 32 checks, the record check
comparing 17 of 17 figures with ``runs/signoff.csv`` and ``rebuilt`` 13 of
13 views, in 10 minutes.
