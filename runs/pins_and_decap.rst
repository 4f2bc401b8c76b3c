..
   ----------------------------------------------------------------------------
   pins_and_decap.rst  Fixed outline, port registers at their pins, decap
   ----------------------------------------------------------------------------

=======================================
Run record: pins and decoupling
=======================================

1. Runs
=======

The block was taken from the committed netlist through the floorplan to the
final layout (``make final``, 6 threads, about 1.5 minutes a run) four times
while the port registers were fixed at their pins. The last layout was
judged by three sign-off runs: slack and electrical; placement, routing,
antenna, macros, grid, clocks and drc; and structure, equiv and lvs. The
last flow run
was made with the scripts of commit 7e2b0a0. The "before" figures are those
of the first routed layout (RTL at eb723e5), which the record of the first
whole sign-off describes, and its slack was taken again here with the same
sign-off version.

2. Outline
==========

The floorplan had sized the core from the cell area and asked for a 10 um
margin, and the floorplan snapped the core's lower left corner up to
(10.08, 11.34) um, so the die (2,148.80 x 1,441.28 um, 3,097,022 um2) kept
more margin than it needed. The outline is now written as fixed figures: 375
rows by 4,434 sites from the first row and site past the margin, and a die
10 um beyond the core. The core is unchanged, and the die is 2,148.40 x
1,438.84 um, 3,091,204 um2. The floorplan check on the CI placement gives::

    PASS outline: core 2128.32 x 1417.50 um (1.501:1), die 2148.40 x 1438.84 um (3091204 um2)
    PASS utilization: 52.12% of the core, target 52.0 +- 0.5

3. Port registers
=================

3.1 Cause
---------

Global placement pulls each tap register toward its loads, and its port
buffer with it, so the pin's net crossed the west band. The floorplan check,
given the new wire measurement, reads on the first routed layout::

    FAIL port_wire/tap_epoch: 1270.2 um to u_tap.port_epoch$_DFF_PP0_ through 2 buffers (routed), at most 60
    FAIL port_wire/alarm: 496.4 um to u_regs.alarm$_DFF_PP0_ through 1 buffers (routed, manhattan), at most 60

Only 6 of the 28 wires were within 60 um, and the hand-off LEF gave
``tap_epoch`` a partial antenna ratio of 1,389.8 on Metal5.

3.2 Fix
-------

After global placement each chain of port buffer and register is stood in a
row at its pin and fixed. Four runs were needed:

.. table:: Runs toward the port registers

   ===  ==========================================================  ============  ================
   Run  Change                                                      Wires > 60    Longest (um)
   ===  ==========================================================  ============  ================
   A    Registers fixed, port buffers movable                       22            457.3, tap_i[11]
   B    Port buffers fixed and kept from repair                     9             120.2, tap_i[3]
   C    Decap cells kept 20 um clear of the registers               6             95.6, tap_i[5]
   D    Chains stood in line again after each hold repair           0             43.0, tap_q[2]
   ===  ==========================================================  ============  ================

A first try put dont_touch on every chain cell and stopped at the scan
stitch (``ODB-0370 Attempt to disconnect term SCE of dont_touch instance
u_regs.alarm$_DFF_PP0_``), so the registers take none. In run A hold
repair swapped port buffers for ``dlygate4sd2_1``, which no longer fitted
beside the fixed register, and legalization took them about 100 um away. In
run B the ECO's hold delay cells were legalized up to 40 um away, because
the decap cells had taken the last free sites at the west edge (in most
40 um windows along it, decap 20 to 40% of the area and fill a few percent).
In run C
the delay cells found sites a few rows away, and the wire zigzagged between
them (``tap_i[5]``: a delay cell two rows up, the next four rows down). In
run D the flow stands each chain in line again after the hold repair of the
clock tree stage and of each ECO round, delay cells between the buffer and
the register, and legalizes the cells around it.

The check on the placed, clock tree, routed and final layouts of run D
passes with these ranges of the 28 wires:

.. table:: Port register wires of run D

   ==============================  =============
   Layout                          Wire (um)
   ==============================  =============
   CI placement                    13.5 to 18.6
   Clock tree                      13.6 to 41.8
   Detailed route                  12.5 to 44.4
   Final, after both ECO rounds    13.9 to 43.0
   ==============================  =============

The bad CI layout of ``tests/cases/floorplan_bad.tcl`` moves the
``tap_i[3]`` register 300 um in, and the check rejects it::

    FAIL port_wire/tap_i[3]: 314.4 um to u_tap.port_i\[3\]$_DFF_PP0_ through 1 buffers (manhattan), at most 60

4. Decoupling
=============

4.1 The Metal1 marker
---------------------

The flow left the decap cells out of the fill because they were said to
break Metal1 spacing (M1.b). No run of the project had shown that. Two
trials looked for the arrangement:

* The first routed layout, its fill replaced after routing by the
  platform's fill list (``sg13g2_fill_1``, ``sg13g2_fill_2``,
  ``sg13g2_decap_4``, ``sg13g2_decap_8``: 90,382 decap cells), checked with
  the Metal1 rules of the kit's main deck: no marker in 224 s.
* An array of every other cell of the library (77) between two decap cells
  of one kind, in all eight flips of the three and in both row orientations
  (2,464 triples), checked with the kit's main and extra rules: no marker.

A decap cell placed 0.1 um from a ``sg13g2_buf_1`` gave four M1.b markers,
so the deck does see the rule. No arrangement of the kit's decap cells on
the site grid gave the marker, so its cause was not found.

4.2 Insertion
-------------

``flow/decap.tcl`` runs before detailed routing: ``analyze_power_grid`` on
VDD fed from the TopMetal1 straps, ``insert_decap`` toward 1 nF, removal of
the decap cells within 20 um of a port register, and ``global_connect``. The
ECO removes only the plain fill and holds the decap cells while it
legalizes, so they stay where the router saw them::

    [INFO DPL-0056] Placed 29795 decap cells. Total capacitance: 0.001000
    Decap: 691 cells cleared from around 28 port registers
    Decap:  25901 sg13g2_decap_8
    Decap:   3200 sg13g2_decap_4
    Decap: 976.8 pF in all, target 1000.0 pF

The sign-off drc of the final layout ran the kit's main and extra rules::

    PASS  drc          3 of 3 items passed, 1617 s
          note: density was not checked

The final netlist carries the decap cells, so a third sign-off run took the
structure, equiv and lvs checks, which pass (13 of 13 lvs items, 481 s). By
Liberty the decap cells add about 0.02 mW of leakage at the typical corner
(791 pW for each ``sg13g2_decap_8``).

5. Results
==========

The table compares the first routed layout with the final layout of run D.
Slack is the worst over modes and corners from sign-off.

.. table:: Before and after

   ==================================  ========================  ========================
   Figure                              First routed layout       Run D
   ==================================  ========================  ========================
   Die                                 2,148.80 x 1,441.28 um    2,148.40 x 1,438.84 um
   Die area (um2)                      3,097,022                 3,091,204
   Setup slack (ns)                    +1.524 (func, slow)       +1.834 (func, slow)
   Hold slack (ns)                     +0.129 (func, fast)       +0.112 (func, fast)
   alarm output setup, slow (ns)       +2.819                    +3.111
   Placed cells, cell area (um2)       43,877, 836,614           44,012, 840,570
   Utilization                         55.4%                     55.5%
   Signal wire (m)                     2.25                      2.27
   Router and DRC markers              0, 0                      0, 0
   Tap and alarm wires within 60 um    6 of 28                   28 of 28
   Longest tap or alarm wire (um)      1,270.2 (tap_epoch)       43.0 (tap_q[2])
   Largest cumulative area ratio       1,389.8 (tap_epoch)       18.4 (tap_chip_b)
   Largest cumulative side area ratio  6,259.2 (tap_epoch)       84.5 (tap_chip_b)
   Decap cells, capacitance            0                         29,101, 976.8 pF
   ==================================  ========================  ========================

The worst setup path of run D is the reset recovery into the divider
(``u_clkrst.u_rst_clk_sync.stage2`` to ``u_clkrst.div4_q``); the worst
register-to-register setup path is +2.063 ns. The worst hold path is a scan
path in the correlator (``u_corr.g_tap[21].u_tap.hold0_q[5]`` to
``u_corr.g_tap[1].u_tap.hold0_q[5]/SCD``). Global routing ended without
overflow, its tightest area at (1641.6, 748.8) um at 94% of what detailed
routing can fill, as before (93%). ``make handoff`` passes its check on the
new layout.

6. Not checked
==============

No whole sign-off was run, so power, IR drop, the function and project
groups and the rtl, size, crossings and frozen checks were not run on this
layout, and the figures of
``runs/signoff.csv`` are those of the first routed layout. Density was not
checked. The decap cells are placed by the static drop of the default
activity, not the workload's, and no dynamic drop was analysed. In shift
mode the port buffer of ``scan_in[1]`` drives 294.3 fF against the limit of
300 fF, a margin of 2%.
