..
   ----------------------------------------------------------------------------
   first_route.rst  Routed block against the sign-off's timing and layout checks
   ----------------------------------------------------------------------------

=====================================
Run record: first routed block
=====================================

1. Runs
=======

The block was taken from the placed database through the clock tree, global
and detailed routing, fill, the ECO rounds and the final views
(``make final``, 8 threads, about 1.5 minutes from a clean flow folder). Each
layout was judged by two sign-off runs, one of slack, electrical and clocks,
and one of placement, routing, antenna, macros and grid. Four layouts were
needed. Runs A and B took the netlist before the last RTL fix of the AXI
slave's ready flag, runs C and D the netlist after it.

2. Failures and fixes
=====================

2.1 Port buffers and scan hold (run A)
--------------------------------------

Run A failed two checks::

    fail port_buffers: 15 ports meet logic with no buffer or pad between: scan_clk,
         scan_in[0], scan_in[1], scan_in[2], scan_in[4] and 10 more
    fail hold/shift/fast_1p32V_m40C: -0.047527 ns (at least 0), scan_in[0] to
         u_corr.g_tap[11].u_tap.acc_q[17]$_DFF_PP0_/SCD

The flow buffers the ports before placement, but skips the inputs under case
analysis in the functional mode (scan_clk, scan_mode, scan_en, scan_in) and
the scan outputs, which the RTL ties off until the chains are stitched. The
flow also repairs hold in the functional mode only, so the paths from scan_in
to the first flop of each chain were never padded.

``flow/post_global_place.tcl`` now buffers every signal port that meets logic
without a buffer, right after the chains are stitched. ``flow/eco.tcl`` runs a
second round in shift mode, which repairs hold on the paths that only that
mode times. Run B passed both checks.

2.2 Port buffer load and one overflowed edge (run C)
----------------------------------------------------

With the new netlist, run C failed one capacitance limit in shift mode::

    fail capacitance/shift/slow_1p08V_125C: 1 pins over;
         worst scan_in_4_port_buf2240/X 309.6 fF (at most 300)

The port buffer of scan_in[4] drives the wire to a chain head far from the
south edge, and the functional repair does not see that net, which is
constant in that mode. The port buffers are now sg13g2_buf_4.

The global route of run C also ended with one vertical Metal4 edge over its
capacity, in the channel between u_work1 and u_mask, where the metric
engine's nets cross the middle row::

    bbox = (1648.8000, 748.8000) - (1656.0000, 756.0000) on Layer -
    comment: capacity:20 usage:21 congestion:1

Detailed routing cleared it, but the global route should end without
overflow. ``flow/global_route.tcl`` now keeps a share of 0.15 of the tracks
on Metal4 and Metal5 for the global route, against 0.3 on Metal2 and Metal3.
The placement still sees the flat 0.3. Run D ended the global route without
overflow.

3. Results
==========

The table below gives the sign-off's figures for each layout. Slacks are the
worst over the modes and corners, with extracted parasitics and 5% derates.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Global route overflow
     - Router DRC
     - Checks failed
   * - A
     - +1.962
     - -0.048
     - 0
     - 0
     - port_buffers, hold in shift mode
   * - B
     - +1.551
     - +0.120
     - 0
     - 0
     - none
   * - C
     - +1.544
     - +0.134
     - 1
     - 0
     - capacitance in shift mode
   * - D
     - +1.947
     - +0.131
     - 0
     - 0
     - none

Run D passes slack (39 items), electrical (19), clocks (13), placement,
routing, antenna, macros and grid. It has 44,233 placed cells of 846,350 um2
without fill and macros, 55.7% of a core of 3.017 mm2 with the macros, and
2.26 m of signal wire on Metal2 to Metal5, none on TopMetal1 or TopMetal2. The
two ECO rounds added 1,364 hold buffers in the functional mode and 1,323 in
shift mode, 0.6% of the cell area each.

The clock table of run D, on the sign-off's extracted parasitics at the slow
corner with 5% derates, is shown below.

.. list-table::
   :header-rows: 1

   * - Clock
     - Earliest (ns)
     - Latest (ns)
     - Limit (ns)
     - Skew (ns)
   * - clk
     - 2.095
     - 2.546
     - 2.7
     - 0.450
   * - clk_div2
     - 2.120
     - 2.556
     - 3.2
     - 0.436
   * - clk_div4
     - 2.111
     - 2.478
     - 3.2
     - 0.367
   * - aclk
     - 2.260
     - 2.511
     - none
     - 0.250

The largest crossing skew is 0.330 ns, from clk to clk_div2, against 0.6 ns.

4. Not run
==========

DRC, LVS, power, IR drop and the function, logic and project groups were not
run on these layouts. The clock table read on placement estimates, without the
SPEF, gave clk a latest arrival of 2.82 ns on the layout of run A, so its
figures hold only with the extracted parasitics.
