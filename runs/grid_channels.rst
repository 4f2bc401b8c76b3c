..
   ----------------------------------------------------------------------------
   grid_channels.rst  Power grid with Metal5 straps over the logic
   ----------------------------------------------------------------------------

==========================================
Run record: Metal5 straps over the logic
==========================================

1. Failure
==========

The first power grid had horizontal Metal5 straps over the whole core
(2.2 um wide, 75.6 um pitch), besides the Metal1 rails, the vertical
TopMetal1 straps and the Metal5 straps over each SRAM. The grid step stopped
at the floorplan of the full design (``make floorplan``, ``N_TAPS = 24``)::

    [WARNING PDN-0178] Remaining channel (10.0800, 268.1600) - (2138.4000, 283.7200) on Metal1 for nets: VSS
    [WARNING PDN-0178] Remaining channel (10.0800, 305.9600) - (2138.4000, 321.5200) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

2. Cause and fix
================

The Metal1 rails and the Metal5 straps both run horizontal, so the rails
reach the supply only through via stacks to the TopMetal1 straps. Near every
Metal5 strap the stacks of the other net's rails are blocked, and a band of
four rows is left unconnected at every strap (49 bands).

The Metal5 straps now stand only over the SRAMs (2.2 um wide, 30.24 um
pitch), where they cross the Metal4 supply bars and join the TopMetal1
straps. Over the logic, Metal5 is left to signals.

The table below compares the two grids.

.. list-table::
   :header-rows: 1

   * - Grid
     - Unconnected bands
     - Grid step
   * - Metal5 over the whole core
     - 49
     - stops (PDN-0179)
   * - Metal5 over the SRAMs only
     - 0
     - passes, every SRAM supply bar has a via

3. Not checked
==============

Static IR drop of the new grid has not been analysed yet. It is judged by the
sign-off on the routed design.
