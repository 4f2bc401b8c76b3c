..
   ----------------------------------------------------------------------------
   first_synthesis.rst  Cell count at the first synthesis
   ----------------------------------------------------------------------------

==================================
Run record: first synthesis
==================================

1. Run
======

The whole RTL was synthesized flat at the slow corner against the functional
constraints (``make synth``), with every register kept under its own name and
polarity. The first run took the RTL at ``N_TAPS = 32``. The RTL was then
committed at ``N_TAPS = 24`` and synthesized again with the same settings.

2. Results
==========

The counts below are those of the synthesis report. Area includes the eight
SRAMs (833,779 um2).

.. list-table::
   :header-rows: 1

   * - ``N_TAPS``
     - Cells
     - Registers
     - Area (um2)
     - Cell area without SRAMs (um2)
   * - 32
     - 38,144
     - 9,193
     - 1,566,911
     - 733,132
   * - 24
     - 33,646
     - 7,679
     - 1,461,725
     - 627,946

The correlator holds most of the registers (5,804 of 9,193 at 32 taps). At
24 taps the synthesized cells, scan replacement (111,346 um2 on 7,671 flops)
and macros come to 1.573 mm2, so the 52% outline is 2,128.8 x 1,421.3 um,
about 3% wider and taller than the plan's estimate of 2,060 x 1,375 um.

The synthesis estimate of the layout meets clk with 0.09 ns to spare. Its
latest path is the correlator accumulate loop, from
``u_corr.g_tap[17].u_tap.restart_q`` to ``u_corr.g_tap[17].u_tap.acc_i[23]``.

3. Not checked
==============

The count at 32 taps was taken from RTL that was still being written, so it
is an estimate for that setting only.
