..
   ----------------------------------------------------------------------------
   clock_tree.rst  Clock roots, divider branch and the insertion window
   ----------------------------------------------------------------------------

==========================================
Run record: clock tree on the placed block
==========================================

1. Failure
==========

The tree builder was first run on the placed database (``N_TAPS = 24``) with
leaves of at most 8 sinks, 151.2 um between buffers and the clock roots where
global placement had left them. The clk mux stood at (1672, 722) um, pulled
east by the scan clock pin, and the divider flops stood beside it. The
latencies at the slow corner, derated, were as follows::

    Clock clk          1.520   2.477 latency   0.957 skew
    Clock clk_div2     4.545   6.044 latency   1.498 skew
    Clock clk_div4     3.786   5.020 latency   1.234 skew
    Clock aclk         0.842   0.969 latency   0.128 skew

Both divided clocks broke the specification's limit of 3.2 ns, and the trees
were between 0.8 and 6 ns apart, far from one window.

2. Cause
========

The builder clocked the divider flops from a leaf of the clk tree, at 2.5 ns.
The toggle logic of the divider stayed near the old place of the flops, so the
clk_div4 flop drove 0.35 pF through a long wire, with a 2.1 ns edge and
1.45 ns from clock to output. With 151.2 um between buffers the trunks across
the core were 20 to 33 cells deep, and the builder padded the divided trees to
follow the clk tree behind the divider.

A second run with the roots moved to the clk pin, but not held, showed that
the builder pulls a root cell toward the middle of its sinks. It moved the clk
mux to (650, 763) um, and the mux then drove 0.12 pF with a 0.44 ns edge.

3. Fix
======

``flow/clock_roots.tcl`` (before the tree) places a port buffer, the clk mux,
the divider flops with their toggle logic and both divided clock muxes in a
column inside the west edge, level with the clk pin, and the aclk port buffer
and mux beside the aclk pin. It holds them FIRM. The tree is built with up to
500 um between buffers. ``flow/clock_balance.tcl`` (after the tree) then

* moves the divider flops back onto the clk root net, ahead of the tree,
* puts a strong buffer beside each root, which takes the long first wire, and
* adds delay cells at each root, measured one at a time, until every tree sits
  in the window at the middle of the latest one (2.33 ns or later, before
  derating).

Timing is repaired after that, with the mode constraints read again.

4. Result
=========

The table below compares the first run with the committed flow. The flow's
run took the netlist after one later RTL fix (the ready flag of the AXI slave)
and with the scan chains stitched, which changes the trees by a few sinks. Latencies are at the slow corner before derating, from the tree
stage's placement estimate. Buffers are those of the tree builder, without the
root buffers and delay cells.

.. list-table::
   :header-rows: 1

   * - Clock
     - First run: latency (ns)
     - First run: buffers
     - Flow: latency (ns)
     - Flow: buffers
     - Flow: delay cells
   * - clk
     - 1.60 to 2.36
     - 1,181
     - 2.24 to 2.43
     - 909
     - 2
   * - clk_div2
     - 4.79 to 5.76
     - 352
     - 2.27 to 2.44
     - 228
     - 1
   * - clk_div4
     - 3.99 to 4.78
     - 447
     - 2.25 to 2.39
     - 248
     - 1
   * - aclk
     - 0.89 to 0.92
     - 35
     - 2.39 to 2.40
     - 28
     - 4

On the routed block, with the sign-off's extracted parasitics and 5% derates,
the clock table gives the figures in ``runs/first_route.rst``.

5. Not checked
==============

The window is met on estimated wires at the tree stage. The flow does not
balance the trees again after routing, so it relies on the routed figures
staying inside the limits, which the clock table checks.
