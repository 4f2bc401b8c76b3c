..
   ----------------------------------------------------------------------------
   release_1_8.rst  Release run of release 1.8
   ----------------------------------------------------------------------------

=======================
Run record: Release 1.8
=======================

1. Run
======

Run ``release_1_8`` signed off the configurations of release 1.8 one after
another from the working checkout at commit bf86537, with ``make signoff
SIGNOFF_VARIANTS="eco 143 compact 1p main 1p_eco" RUN=release_1_8 THREADS=8
SIGNOFF_FLAGS=--record``. Each configuration built its copy, synthesis,
layout and hand-off views (up to date from the working runs of
``runs/release_1_8_layout.rst``, so no stage was redone), ran the whole
sign-off and then the project's own checks. Later commits change documents
and records only. CI ran beside it on clean clones.

.. table:: Result of the release run

   ========================  ===================  =====================  ====================  ================
   Configuration             Layout (DEF sha256)  Sign-off               Project checks        Minutes
   ========================  ===================  =====================  ====================  ================
   ``manakin_sqm_eco``       f9f48549333a         SIGNOFF PASS, 32       all passed            about 45
   ``manakin_sqm_143``       dffe52ea3684         SIGNOFF PASS, 31       all passed            about 40
   ``manakin_sqm_compact``   f37a944206a7         SIGNOFF PASS, 31       all passed            about 40
   ``manakin_sqm_1p``        dbf9ff4f9e27         SIGNOFF PASS, 31       all passed            about 40
   ``manakin_sqm``           f9f48549333a         SIGNOFF PASS, 32       all passed            about 40
   ``manakin_sqm_1p_eco``    dbf9ff4f9e27         SIGNOFF PASS, 32       all passed            about 50
   ========================  ===================  =====================  ====================  ================

Every sign-off has empty pending lists; the record check is not compared in
the run that writes the record. The 117.6 MHz configuration also planted its
five faults (the four of release 1.3 and ``f18_code_at_entry``), each caught
by the bench.

2. Figures
==========

The main figures of each layout's first configuration are shown below, from
``runs/signoff.csv`` as the record wrote it.

.. table:: Sign-off figures of run release_1_8

   ==================================  ============  ============  ============  ============
   Figure                              117.6 MHz     143.22 MHz    Compact       Single-port
   ==================================  ============  ============  ============  ============
   Setup slack, slow corner            +1.330 ns     +0.697 ns     +1.544 ns     +0.921 ns   
   Hold slack, worst                   +0.011 ns     +0.056 ns     +0.039 ns     +0.034 ns   
   Power, workload, typical            27.48 mW      33.77 mW      27.00 mW      27.69 mW    
   Placed standard cells               39,817        39,930        39,875        39,629      
   Synthesized cells                   32,499        32,579        32,499        32,784      
   Mutants, all and control            90%, 95%      90%, 95%      90%, 95%      87%, 95%    
   DRC markers                         0             0             0             0
   ==================================  ============  ============  ============  ============

3. Project checks
=================

The project checks of each configuration ran after its sign-off. For the
117.6 MHz layout they include the release 1.8 tests (``make fixes-tests``:
the reset races on the copy and on the release 1.3 copy, the listed
handshake miss, the 48-tap latency run on both copies), the final floorplan
check with the longest port wire, and every endpoint with both cell
libraries.

With the kit's cell library, which the flow reads, the 117.6 MHz layout has
6 endpoints that miss hold by up to 0.018 ns in shift mode at the fast
corner, all behind the sample tap's pins (``u_tap.port_i[8]`` -0.018 ns) and
one scan input of a correlator accumulator. Sign-off's library meets hold
there (+0.011 ns is the worst hold slack of the layout). The 143.22 MHz
layout has no failing endpoint with either library. The compact layout has no failing endpoint with either library, and the
single-port layout one with the kit's library (``u_tap.port_epoch``,
-0.001 ns, shift, fast).

4. The two levels on shared layouts
===================================

The configurations of levels ``manakin_sqm`` and ``manakin_sqm_1p_eco``
take the layouts that ``manakin_sqm_eco`` and ``manakin_sqm_1p`` signed off,
with their own limits, views and goals. The run signs them off last.
``manakin_sqm`` ended in SIGNOFF PASS with 32 checks and the figures of
``manakin_sqm_eco``, and ``manakin_sqm_1p_eco`` in SIGNOFF PASS with 32
checks (its three faults of release 1.7 caught) and the figures of
``manakin_sqm_1p``. The whole run took about 4.5 hours and ended with every
configuration signed off and every project check passed (``make signoff``
exited 0).
