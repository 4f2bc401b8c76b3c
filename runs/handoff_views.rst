..
   ----------------------------------------------------------------------------
   handoff_views.rst  Hand-off views of both modes at three corners
   ----------------------------------------------------------------------------

==================================
Run record: hand-off views
==================================

1. Run
======

``make handoff`` and ``make handoff-fails`` were run on the final layout of
the sign-off run full_signoff_extra_rules (DEF sha256 1e0765ee2614) with the
scripts of commit 8044904, on 3 threads, and then once more from an empty
``build/handoff``. ``make clock-table`` and ``make handoff-density`` were run
on the same layout.

2. Failures and fixes
=====================

The views of the first full pass had three faults. Their SDC files were the
block's own mode files, which source sign-off's ``sdc.tcl`` for the mean clock
arrival, so a top without the sign-off command could not read them. There were
no shift views, so the scan ports had no arcs. The minimum clock tree path of
clk was that of the two divider flops beside the clk pin::

    slow_1p08V_125C    clk        0.245     2.485     0.298     2.575

The hand-off SDC files are now written for each mode and corner, with each
clock reference as the early and late arrival at the register that
``at_mean_arrival`` chooses. A first version measured those arrivals in the
layout tool, which counts the SRAMs among the registers, and chose an SRAM
clock pin as the scan_clk reference (late arrival 3.264 ns) where sign-off
chooses a lockup latch (3.318 ns). They are now measured in the timer that
sign-off runs. That timer takes the late reference arrival for a ``-max``
output delay and the early one for ``-min``, as for inputs. The first version
had them the other way round for outputs, and its reading with the views alone
gave every output 0.332 ns less setup and hold slack at the slow corner than
the block's own files. With the fix, the largest difference over the 286 port
paths of each functional case and the 317 of each shift case is 0.052 ps
(shift, slow corner).

The Liberty views are written from the hand-off files, one session a corner,
and the clock tree path tables of each clock pin are replaced by the same
measurement over every register and SRAM clock pin less the divider flops,
after the measurement over all sinks has reproduced the tool's tables within
0.5 ps.

3. Results
==========

The following table compares the views before and after, at the slow corner.

.. table:: Views before and after

   ==================================  ============================  ============================
   Item                                Before                        After
   ==================================  ============================  ============================
   SDC files                           2, needing ``sdc.tcl``        6, read with the views alone
   Liberty views                       3, functional                 6, functional and shift
   Scan arcs                           none                          8 inputs, 8 outputs
   clk min clock tree path             0.245 ns (divider flops)      2.153 ns
   clk max clock tree path             2.485 ns                      2.463 ns
   Check items                         23                            73
   Clock table, latest clk sink        2.604 ns                      2.582 ns
   ==================================  ============================  ============================

The maximum clock tree path and the clock table moved by 22 ps because the
parasitics now come from one extraction of the routed database by the layout
tool, with the capacitance scaled for each corner, where they came before from
sign-off's own extraction. The fresh build from an empty folder gave every
committed view byte for byte, and ``signoff run signoff/manakin_sqm.toml
--only rebuilt`` passed 13 of 13 items. ``make handoff-fails`` saw the check
reject all eleven planted faults.

4. Not checked
==============

No top exists yet, so the views were not read by a chip flow, and the Liberty
arcs were not compared with flat timing of a top. The hand-off SDC files are
read with the netlist, because they name the inner pins of the divided clocks.
The density deck reports the block below the kit's minimums, as expected of a
block without fill. Every figure here must be taken again on the signed-off
layout.

5. Release layout
=================

The release run release_1_0 (run record "Release 1.0") built the views again
from a clean checkout of commit e805021, on the later layout with the port
registers at their pins and the decap cells (DEF sha256 f88999db260e). The
check passed its 73 items, ``make handoff-fails`` passed, and the rebuilt
check of the whole sign-off passed 13 of 13 items. The figures above belong
to the earlier layout. Those of the release layout are given in the
integration notes, and the ones that this record compares are shown below
for the slow corner.

.. table:: Views of the earlier and the release layout

   ==================================  ============================  ============================
   Item                                Layout 1e0765ee2614           Release layout f88999db260e
   ==================================  ============================  ============================
   clk min clock tree path             2.153 ns                      2.092 ns
   clk max clock tree path             2.463 ns                      2.417 ns
   Clock table, latest clk sink        2.582 ns                      2.552 ns
   ==================================  ============================  ============================
