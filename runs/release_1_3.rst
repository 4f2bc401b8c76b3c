..
   ----------------------------------------------------------------------------
   release_1_3.rst  ECO and release run of the alarm mask and log
   ----------------------------------------------------------------------------

=====================================
Run record: Release 1.3
=====================================

1. Change
=========

Release 1.3 adds ALARM_MASK and ALARM_LOG to the register file and moves the
ID to version 2 (specification, section 2.9; interface specification,
section 3). It is made as an ECO on the routed release 1.2 database. The
release 1.2 RTL, bench, cases, model, constraints and flow stay as they are,
and ``make`` rebuilds their layout byte for byte (DEF sha256 9cf89d34486c).
The patches in ``eco/`` give a copy of the sources in ``build/eco/src``,
whose synthesis (32,205 cells) is the ECO configuration's ``files.synth``.
The layout takes the change list ``eco/change_list.tcl``, which is written
from the changed logic alone, in the database's own instance and net names.

.. table:: Change list

   ======================================  =====  ===========================================
   Part                                    Cells  Function
   ======================================  =====  ===========================================
   ALARM_MASK and ALARM_LOG flops          4      sg13g2_sdfrbp_1 (mask, for Q_N) and
                                                  sg13g2_sdfrbpq_1 (log), named as synthesis
                                                  names them
   Alarm next state                        2      masked terms in place of ``_29002_``
   Decode of 0x0040 and 0x0044             6
   Writes of the mask, clear of the log    7
   Log set                                 4
   Read data, response and ID version      12     inputs of ``regs_rdata[0]``,
                                                  ``regs_rdata[1]`` and ``regs_error`` moved
   Removed                                 1      ``_29002_`` (o21ai, spec_fail or tap_fail)
   ======================================  =====  ===========================================

2. ECO on the routed database
=============================

``make VARIANT=eco final`` checks the digest of the release 1.2 DEF and stops
if it differs, then runs ``eco/apply.tcl`` on the routed database. Every cell
of release 1.2 keeps its place. Each new cell goes into the nearest run of
sites that holds only fill or decap and that no Metal1 or Metal2 wire of
another net crosses (``eco/obstructions.py``). The fill and decap under it
give way: 70 fill and 3 decap cells (``DECAP_21544``, ``DECAP_21545``,
``DECAP_21547``), all named in ``build/eco/final/change.txt``. The new cells
lie 2 to 21 um from the mean of the cells that they connect to, and the new
flops 20 to 87 um, since a flop needs a longer run of free sites.

Each new flop takes the nearest clk leaf that has room for one more load
(the library's fanout limit is 8) and whose arrival lies inside the clk
window (2.063 to 2.589 ns, slow corner, derated) with 50 ps to spare, one
flop a leaf. The chosen leaves are shown below, with the arrival at one of
their sinks before the change.

.. table:: Clock leaves of the new flops

   ==============================  ===========================  =============  ============  ==========
   Flop                            Leaf                         Sinks, before  Arrival (ns)  Wire (um)
   ==============================  ===========================  =============  ============  ==========
   ``u_regs.alarm_mask[0]``        ``clknet_leaf_366__00390_``  4              2.127/2.421   43.8
   ``u_regs.alarm_mask[1]``        ``clknet_leaf_365__00390_``  4              2.123/2.417   10.7
   ``u_regs.alarm_log[0]``         ``clknet_leaf_367__00390_``  6              2.126/2.417   78.7
   ``u_regs.alarm_log[1]``         ``clknet_leaf_364__00390_``  4              2.126/2.421   108.5
   ==============================  ===========================  =============  ============  ==========

The arrival is early/late, and the wire column is the distance from the leaf
buffer to the flop. The reset and scan enable of each flop come from the
nearest buffer of their trees with room. Each flop joins a different chain
of clk flops (chains 0 to 3) between the two neighbours that cost the least
wire, so that chains 0 to 3 hold 888 flops and chains 4 to 7 hold 887.
Chain 0 passes through the register file, but chains 1 to 3 pass it no
nearer than the correlator's and capture unit's flops, so their new scan
connections add 447, 699 and 1,160 um of wire. These nets carry only shift
data at 25 MHz, and the layout tool's and sign-off's electrical checks pass
on them.

Only the 74 nets whose pins changed were routed again (global route in
incremental mode, detailed route). The frozen check of sign-off confirms it:
35 cells added, 1 removed, 0 resized, 0 moved and 74 nets rerouted.

3. Timing before and after
==========================

``make eco-timing`` times the release 1.2 and the release 1.3 database with
the layout tool's extraction, in both modes at both corners. The worst slack
of each clock group moved by 4 ps at most, as shown below.

.. table:: Worst slack by clock group (ns), layout tool's extraction

   ========  ========  ======  ============  ============  ===========  ===========
   Mode      Group     Corner  Setup before  Setup after   Hold before  Hold after
   ========  ========  ======  ============  ============  ===========  ===========
   func      aclk      slow    4.441         4.438         0.820        0.816
   func      aclk      fast    6.738         6.734         0.302        0.300
   func      clk       slow    3.286         3.286         1.361        1.360
   func      clk       fast    6.140         6.139         0.534        0.534
   func      clk_div2  slow    4.632         4.629         1.578        1.578
   func      clk_div2  fast    6.820         6.816         0.600        0.600
   func      clk_div4  slow    4.759         4.756         1.555        1.549
   func      clk_div4  fast    6.875         6.871         0.596        0.593
   shift     scan_clk  slow    3.943         3.944         0.094        0.094
   shift     scan_clk  fast    6.450         6.450         0.027        0.025
   ========  ========  ======  ============  ============  ===========  ===========

Every path into and out of a sink of the four leaves was timed as well
(review E-3). The tightest is hold into the sinks of leaf 364 in shift mode
at the fast corner, 0.051 ns before and 0.025 ns after, with the 50 ps hold
uncertainty of the constraints. In functional mode the tightest is hold into
the sinks of leaf 367 at the fast corner, 0.106 and 0.102 ns. Setup into the
leaves' sinks fell from 2.669 to 2.425 ns at the slow corner, which is the
new read path into ``regs_rdata``. No path missed, so the ECO's repair had
nothing to do, and the electrical limits hold on every net.

4. Things that failed on the way
================================

* The first new nets took the instance names of their drivers, which the
  sign-off's netlist reader refused (a cell and a signal of one name). New
  nets are named ``n13_*`` since.
* New cells placed under Metal1 wires alone lost their pin access
  (DRT-0073, 28 pins). With Metal1 and Via1 spans kept free, the router
  moved 13 wires of other nets to reach the new pins; marking every other
  net dont_touch did not stop that. Only with Metal2 wires and their vias
  kept free too did the router leave every other net as it was.
* The first leaf choice held the new flops to an arrival 0.1 ns inside the
  window, which only leaves 167 to 1,368 um away met; 50 ps kept the leaves
  within 110 um. The first chain choice took chains 1, 2, 3 and 0 in that
  order (up to 1,100 um of new scan wire a flop); the cheapest chain for
  each flop came next, which left the register file's own chain 0 to the
  flop nearest it.
* The new flops and nets were first created with their brackets plain,
  where the database holds bus bits escaped. The DEF then named them
  differently from the netlist, and the hand-off check found the alarm
  port's slack 3 ps apart between the two (SPEF nets "not found"). The
  change list writes every bracket escaped since.
* The first whole run of the ECO configuration (``eco_check``) judged a copy
  made before the last bench patch, so the fault of a log clear that wins
  over a set went uncaught there. The ECO's final target now builds the copy
  and its synthesis. The same run found that the reset X check's bench
  expects the old ID and reads 0x0040 as unmapped; the copy takes it with
  ``eco/xcheck.patch``.
* The probe of a log clear that wins over a set passed every run of the
  first release 1.3 bench (run ``eco_faults1``). A train of clears across the
  alarm's last load now catches it (run ``eco_faults2``, verification,
  section 7.4).

5. Release run
==============

The release run ``release_1_3`` took a clean checkout of commit 2f9a669 with
an empty build folder through ``make signoff RUN=release_1_3 THREADS=8
SIGNOFF_FLAGS=--record``, which signs off both configurations. It took 61
minutes on 15 cores. The release 1.2 design was rebuilt byte for byte (DEF
sha256 9cf89d34486c) and its views equal the committed ones. The ECO then
made the same layout as the runs before it (DEF sha256 2dd2215f4676), whose
views equal those in ``views/eco/``. Both whole sign-offs pass. The lines
below are excerpts of their output::

    SIGNOFF PASS manakin_sqm: 31 passed; not applicable: frozen, levels, record

    PASS  rebuilt      13 of 13 items passed, 1 s
    PASS  bench        17 of 17 items passed, 30 s
    PASS  frozen       7 of 7 items passed, 160 s
            note: placement: frozen.except allows 1 changes
            note: clock_tree: frozen.except allows 4 changes
    PASS  mutants      2 of 2 items passed, 413 s
            note: survivor 1 (all): [...]/eco/src/rtl/sqm_metric.sv:477: u_metric.peak_work_mag is never reset
            note: survivor 11 (all): [...]/eco/src/rtl/sqm_specavg.sv:195: [...] in the logic of u_specavg.specavg_busy
            note: survivor 16 (all): [...]/eco/src/rtl/sqm_clkgate.sv:12: [...] of u_corr.g_tap[6].u_tap.u_hold0_gate.u_cell
            note: survivor 102 (control): [...]/eco/src/rtl/sqm_fft.sv:99: [...] in the logic of u_fft.twiddle_issue
    PASS  rtl          7 of 7 items passed, 536 s
            note: not a full proof: 81 of 23215 compare points rest on 20000 random cycles [...]
    PASS  drc          3 of 3 items passed, 1472 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       4 of 4 items passed, 34 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS manakin_sqm_eco: 32 passed; not applicable: levels, record

The record check was not compared in this run, which wrote the record of
both configurations. Both mutant checks caught 27 of the 30 mutants drawn
over all modules and 19 of the 20 in control logic, with the survivors of
release 1.2. Every project check of both configurations passed, among them
the copy's model tests, case check, twelve simulator runs and reset X check,
the scan shift through chains of 888 and 887 flops, the final floorplan
check, the clock table and ``eco-timing``. The clock table, the worst paths
and the sign-off record name commit 2f9a669, since make reads the commit
before any step writes into the checkout (review S-2).

``signoff run signoff/manakin_sqm_eco.toml --release`` then judged the
ECO's build once more, with the release bars, in its own output folder, and
compared the record::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS manakin_sqm_eco: 33 passed; not applicable: levels

At the release bars the DRC ran the main rules only (the kit's extra rules
are left out of a release of over 10,000 cells); the extra rules passed in
the release run itself. The run took 10 minutes.

The main figures of the two configurations are shown below.

.. table:: Release 1.2 against release 1.3, release run

   ==========================  ===========  ===========
   Figure                      Release 1.2  Release 1.3
   ==========================  ===========  ===========
   Power (mW)                  27.06        27.09
   Clock power (mW)            7.01         7.02
   Sequential power (mW)       16.12        16.14
   Placed standard cells       39,687       39,721
   Synthesized cells           32,274       32,205
   Cell area (um2)             795,297      795,905
   Setup slack, clk (ns)       +1.306       +1.308
   Hold slack (ns)             +0.048       +0.048
   Static IR drop, VDD         0.05%        0.05%
   Wire length (um)            2,191,503    2,199,285
   ==========================  ===========  ===========

The clock table before and after the change (``runs/reports/clock_table.rst``
and ``runs/reports/clock_table_eco.rst``) differs only in clk's sinks, 4,235
before and 4,239 after, and in clk_div4 at the slow corner, whose earliest and
latest arrivals moved from 2.129 and 2.519 ns to 2.128 and 2.518 ns. Every
insertion delay, skew and crossing skew is otherwise the same at both
corners, within the specification's limits.
