..
   ----------------------------------------------------------------------------
   release_1_9.rst  Layouts, tests and release run of release 1.9
   ----------------------------------------------------------------------------

=======================
Run record: Release 1.9
=======================

1. Runs before sign-off
=======================

Release 1.9 changes one patch of the RTL (the ready flag's clear) and the
bench's port monitor of the readies, and lays every level out afresh with
the flow settings of release 1.8. The runs below decided something.

.. table:: Runs of release 1.9 before sign-off

   ================  =====================================================  ====================================================
   Run               What                                                   Decided
   ================  =====================================================  ====================================================
   r19_bench         Sign-off's bench (``--only design,bench``) with the    17 of 17 items passed on both copies: the mended
                     new port monitor on the two-port and single-port       slave meets the monitor that lets the readies
                     copies                                                 stand until the second sampling point
   r19_race          ``make reset-race`` and ``reset-race-handshake`` on    The handshake edge failed 14 of 14 variants on the
                     the mended copy with the release 1.8 expectations      old rule (write taken at the edge after rst_n);
                                                                            the expectations follow the interface rule now,
                                                                            and every variant passes
   r19_ready_edge    ``make ready-edge`` on the mended, single-port and     108 of 108 cases pass on the mended copies and
                     release 1.8 copies                                     fail on the release 1.8 copy (readies change
                                                                            between aclk edges)
   r19_layout        All four layouts (``make VARIANT=<v> final             DEF f2386da56e51, adf63837f917, fd0f30a19997,
                     THREADS=4``, about ten minutes each, side by side)     949b5826a010; pins unchanged in every abstract
   r19_1p_first      Whole sign-off of the single-port layout               SIGNOFF FAIL on slack alone: scan_in[4] to the scan
                     949b5826a010 in the release run                        input of u_corr.g_tap[8].u_tap.hold0_q[2], -2.7 ps
                                                                            (shift, fast); the run was stopped there
   r19_hold_round    A hold round in the layout tool with sign-off's cell   412 to 478 hold buffers on 23 AXI output ports
                     library, guards of 20 and 5 ps                         that sign-off meets, and not the failing path: the
                                                                            tool's timer gives that path +70 ps, putting the
                                                                            flop's gated clock 45 ps earlier; dropped
   r19_hold_pad      One delay cell in front of that pin on the routed      Sign-off's slack (``--only parasitics,slack,
                     database (``flow/hold/pads_1p.tcl``), two nets         antenna``) passes, hold +0.015 ns; layout
                     rerouted                                               c290298f7f52
   ================  =====================================================  ====================================================

The first attempt to start the four layouts side by side failed at the
copies: each variant's make rebuilt the shared release 1.9 copy because its
own content stamp had changed, and the concurrent rebuilds collided. The
copies were brought up to date one variant at a time first, and the layouts
then ran side by side.

2. Release run
==============

Run ``release_1_9`` signed off the configurations one after another from
the working checkout, with ``make signoff SIGNOFF_VARIANTS="eco 143 compact
1p main 1p_eco" RUN=release_1_9 THREADS=8 SIGNOFF_FLAGS=--record`` started
at commit 870a9d9. Each configuration found its copy, synthesis, layout and
views up to date, ran the whole sign-off and then the project's own checks.
The single-port configuration failed on one hold path (run r19_1p_first
above), so the run was stopped after its sign-off, ``main`` was signed off
alone at commit 858fd1c (``SIGNOFF_VARIANTS=main``, same 117.6 MHz layout),
and ``1p`` and ``1p_eco`` were signed off on the padded layout at commit
47f6ef6 (``SIGNOFF_VARIANTS="1p 1p_eco"``). The first sign-off of
``manakin_sqm_1p_eco`` failed gatesim and rtl: no stage of the single-port
layout builds that level's own copy of the sources, so it read the release
1.8 copy left in the build folder, with the old ready flag and the old port
monitor. ``make signoff`` now builds the copy first (commit c2f45ed). The
second sign-off of the level failed on its fault check alone: the three
fault patches that undo parts of the ``HOLD`` change took the comments that
release 1.9 rewrote as context and no longer applied. With their context
renewed (commit 251fcd8, mutations unchanged) the level was signed off
again alone (``SIGNOFF_VARIANTS=1p_eco``). The working tree differed from
those commits in documents and records only. CI ran beside the sign-offs on
clean clones of commits 870a9d9 (32 minutes), 47f6ef6 (17 minutes) and
c2f45ed (19 minutes) and passed each time.

.. table:: Result of the release run

   ========================  ===================  =====================  ====================  ================
   Configuration             Layout (DEF sha256)  Sign-off               Project checks        Minutes
   ========================  ===================  =====================  ====================  ================
   ``manakin_sqm_eco``       f2386da56e51         SIGNOFF PASS, 32       all passed            about 60
   ``manakin_sqm_143``       adf63837f917         SIGNOFF PASS, 31       all passed            about 40
   ``manakin_sqm_compact``   fd0f30a19997         SIGNOFF PASS, 31       all passed            about 30
   ``manakin_sqm_1p``        949b5826a010         SIGNOFF FAIL (slack)   stopped               about 30
   ``manakin_sqm``           f2386da56e51         SIGNOFF PASS, 32       all passed            about 30
   ``manakin_sqm_1p``        c290298f7f52         SIGNOFF PASS, 31       all passed            about 30
   ``manakin_sqm_1p_eco``    c290298f7f52         SIGNOFF FAIL (gatesim  stopped               about 25
                                                  and rtl, stale copy)
   ``manakin_sqm_1p_eco``    c290298f7f52         SIGNOFF FAIL (faults,  stopped               about 25
                                                  patch context)
   ``manakin_sqm_1p_eco``    c290298f7f52         SIGNOFF PASS, 32       all passed            about 25
   ========================  ===================  =====================  ====================  ================

Every sign-off has empty pending lists; the record check is not compared in
the run that writes the record. The 117.6 MHz configuration also planted its
five faults, each caught by the bench. The first configuration ran beside CI
and took longest, its DRC 2,841 s.

3. Figures
==========

The main figures of each layout's first configuration are shown below, from
``runs/signoff.csv`` as the record wrote it.

.. table:: Sign-off figures of run release_1_9

   ==================================  ============  ============  ============  ============
   Figure                              117.6 MHz     143.22 MHz    Compact       Single-port
   ==================================  ============  ============  ============  ============
   Setup slack, slow corner            +0.942 ns     +0.690 ns     +0.955 ns     +0.849 ns
   Hold slack, worst                   +0.041 ns     +0.039 ns     +0.042 ns     +0.015 ns
   Power, workload, typical            27.59 mW      33.96 mW      27.37 mW      27.66 mW
   Placed standard cells               39,803        39,948        39,555        39,830
   Synthesized cells                   32,377        32,555        32,377        32,738
   Mutants, all and control            90%, 95%      90%, 95%      90%, 95%      87%, 95%
   Excepted endpoints                  40            40            40            40
   DRC markers                         0             0             0             0
   ==================================  ============  ============  ============  ============

Against release 1.8 the setup slacks are lower (117.6 MHz +0.942 against
+1.330 ns, compact +0.955 against +1.544 ns) but above the bars; every
layout is a new placement, and the worst path of the 117.6 MHz, 143.22 MHz
and compact layouts is again the correlator's accumulate loop
(``runs/reports/endpoints_*.rst``). The excepted endpoints drop from 46 to
40 in every configuration that the run recorded. The only change to what
the exceptions reach is the path from rst_n to the clears of the ready
flag's two flops, which is gone; the count was not broken down further.

4. Project checks
=================

The project checks of each configuration ran after its sign-off. For the
117.6 MHz layout they include the tests of releases 1.8 and 1.9 (``make
fixes-tests``): the reset races on the copy and on the release 1.3 copy, the
handshake race on the copy (14 of 14 variants pass) and on the release 1.8
copy (14 of 14 fail), the 48-tap latency run on both copies, and the
readies at aclk edges on the copy and the single-port copy (108 of 108
cases pass each) and on the release 1.8 copy (108 of 108 fail). They also
hold the final floorplan check and every endpoint with both cell libraries.

With the kit's cell library, which the flow reads, the 117.6 MHz,
143.22 MHz and compact layouts meet hold (worst +0.012, +0.009 and
+0.003 ns). The single-port layout has 18 endpoints that miss hold in shift
mode at the fast corner, 17 of them in the sample tap unit behind its pins
(``u_tap.port_q[11]`` -0.025 ns) and one AXI data register
(``u_axi.w_data[20]`` -0.004 ns); release 1.8's single-port layout had one
(-0.001 ns). Sign-off's library meets hold there (+0.015 ns is the worst hold
slack of the layout). The figures are in ``runs/reports/endpoints_*.rst``.

5. The two levels on shared layouts
===================================

The configurations of levels ``manakin_sqm`` and ``manakin_sqm_1p_eco``
take the layouts that ``manakin_sqm_eco`` and ``manakin_sqm_1p`` signed off,
with their own limits, views and goals. ``manakin_sqm`` ended in SIGNOFF
PASS with 32 checks and the figures of ``manakin_sqm_eco``, and
``manakin_sqm_1p_eco`` in SIGNOFF PASS with 32 checks (its three faults of release 1.7 caught) and the figures of ``manakin_sqm_1p``. Every configuration ended in SIGNOFF PASS, and every project check passed.
