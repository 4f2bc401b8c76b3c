..
   ----------------------------------------------------------------------------
   release_1_4.rst  Release run of release 1.4
   ----------------------------------------------------------------------------

=====================================
Run record: Release 1.4
=====================================

1. Run
======

Run ``release_1_4``: a clean clone of commit 368936c with an empty build
folder, ``make signoff RUN=release_1_4 THREADS=8 SIGNOFF_FLAGS=--record``,
93 minutes on 15 cores. It built and signed off the three configurations in
turn: release 1.2 (frozen), the release 1.3 ECO and the 143.22 MHz grade,
each with its hand-off views and the project's own checks.

.. table:: Result of the release run

   ==========================  ===================  ==================================  ==================
   Configuration               Layout (DEF sha256)  Sign-off                            Project checks
   ==========================  ===================  ==================================  ==================
   Release 1.2 (frozen)        9cf89d34486c         SIGNOFF PASS, 31 checks             all passed
   Release 1.3 (ECO)           2dd2215f4676         SIGNOFF PASS, 32 checks             all passed
   143.22 MHz grade            224192ae15d6         SIGNOFF PASS, 31 checks             one failed, see 2
   ==========================  ===================  ==================================  ==================

The release 1.2 and 1.3 layouts were rebuilt byte for byte, and their
committed views equal the fresh ones (``rebuilt`` 13 of 13 in both), so the
shared scripts and constraints edited for the grade changed neither. Their
figures equal release 1.3's run: setup +1.306 and +1.308 ns, hold +0.048 ns,
27.06 and 27.09 mW, 39,687 and 39,721 placed cells. The record check is not
compared in the run that writes the record. The grade's layout has the same
digest as that of run grade_check, built from another checkout, so the
layout flow repeats exactly at 8 threads.

2. The grade's floorplan check
==============================

One project check of the grade failed in this run: ``make
grade-check-floorplan`` stopped because ``build/143/flow/3_3_place_gp.def``
did not exist. That DEF is written only by the CI target, which the release
run does not call, and the working build of run grade_check had it from an
earlier CI target; the check had not judged anything. Commit cfae40e makes
the target build the DEF from the placed database first. The check was then
run on the same build folder from commit cfae40e (``make VARIANT=143
grade-check-floorplan``): every floorplan check passes, with 51.89% starting
utilization. It is the only part of the release result that does not come
from one run of one commit.

3. Figures of the grade
=======================

.. table:: Sign-off figures of the 143.22 MHz grade (run release_1_4)

   ===================================  ===========================================================
   Figure                               Value
   ===================================  ===========================================================
   Setup, func, slow                    +0.638 ns (clk, ``u_corr.g_tap[3].u_tap.acc_i[23]``)
   Hold, worst                          +0.028 ns (shift, fast); func fast +0.075 ns
   Port paths, slow, setup              alarm +1.677, tap_* +1.878, AXI in +3.414, out +3.775 ns
   Insertion clk / clk_div2 / clk_div4  2.617 / 2.686 / 2.567 ns (limits 2.7, 3.2, 3.2)
   Skew, domain / crossing              0.511 / 0.450 ns (limit 0.6)
   Clock slew, func / shift             0.151 / 0.784 ns (limits 0.209 / 1.2)
   Power, workload, typical             32.93 mW (goal 35.3)
   Placed standard cells                39,695 (goal 42,000)
   IR drop                              0.15%
   Mutants                              27 of 30, 19 of 20
   Snapshot, alarm latency              4,657 clk_div2, 271 clk_div4 cycles
   DRC, LVS                             clean (main and extra rules)
   ===================================  ===========================================================

The reports of the run: ``runs/reports/clock_table_143.rst``,
``runs/reports/worst_paths_143.rst``, ``runs/reports/endpoints_143.rst`` and
``runs/reports/power_groups_143.txt``, with those of releases 1.2 and 1.3
renewed under this run's name. ``runs/signoff.csv`` gains the grade's rows.

4. Release sign-off of the grade
================================

``signoff run signoff/manakin_sqm_143.toml --release --out
build/signoff/grade_release`` on the same build folder, from commit cfae40e
(whose only change to 368936c is the floorplan check's prerequisite), after
the record was written: SIGNOFF PASS with 32 checks, the record check
comparing 17 of 17 figures with ``runs/signoff.csv``, in 11 minutes.
