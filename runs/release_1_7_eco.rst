..
   ----------------------------------------------------------------------------
   release_1_7_eco.rst  Change list, placement and closure of release 1.7
   ----------------------------------------------------------------------------

==========================================================
Run record: Release 1.7, the ECO on the release 1.6 layout
==========================================================

Release 1.7 commits ``HOLD`` at its first sample (specification, section
2.2) on the single-port derivative. The copy (``build/1p_eco/src``) is the
release 1.6 copy with ``eco/1p/series``, and the layout is the routed
release 1.6 database (DEF sha256 cdc730118920) with the change list of
``eco/1p/change_list.tcl`` applied by ``eco/1p/apply.tcl``. The working runs
were made at 8 threads in the working checkout, on the build of release 1.6
that run release_1_6 had checked, with the ECO's files not yet committed
(after commit 2764dd6). The last layout, made by the committed scripts of
commit 4ef5840, has DEF sha256 c9148ba4e07c.

1. Change list (runs ``e17_equiv1``, ``e17_equiv2``)
====================================================

The change list was written from the changed logic alone. The release 1.6
netlist gives each stop condition and ``HELD``'s next state one gate that
reads ``u_regs.cfg_hold``, and those gates are the points of the edit.

.. table:: The change list

   ===========================  =================  ============================================
   Cell                         Master             Edit
   ===========================  =================  ============================================
   ``eco17_capture_hold``       sg13g2_or2_1       HOLD or ``u_corr.stopped`` into pin B of
                                                   ``_40931_``, the capture's stop term
   ``eco17_corr_hold``          sg13g2_or2_1       HOLD or ``u_capture.capture_stopped`` into
                                                   pin A1 of ``_29163_``, the correlator's
   ``eco17_held_now``           sg13g2_nand3_1     replaces ``_49229_`` (nand4 with HOLD) on
                                                   net ``_24026_``
   ``eco17_rdata_load_0``       sg13g2_nand2b_1    ID term ``_02249_`` into bit 0 of the
                                                   loaded read word (pin B1 of ``_26895_``)
   ``eco17_hold_w_data_25``     dlygate4sd1_1      before D of ``u_axi.w_data[25]``
   ``eco17_hold_w_data_22``     dlygate4sd1_1      before D of ``u_axi.w_data[22]``
   ``eco17_hold_bvalid``        dlygate4sd1_1      before D of ``u_axi.s_axi_bvalid``
   ===========================  =================  ============================================

The first change list took the ID term from ``_02188_``, which sets bits
25, 28 and 30 of the word. Sign-off's ``equiv`` failed on one register
(``u_regs.regs_rdata[0]``, run e17_equiv1), because those bits also go
through a gate of the core's released reset (``_01605_``) after the term,
and bit 0 does not. Bit 24 takes the term after that gate (``_02249_``,
inverted), and the second change list takes it from there through a NAND
with an inverted input. ``equiv`` then proved every register of the final
netlist equal to the copy's synthesis (run e17_equiv2, 6 of 6), and
``frozen`` passed with the one removed gate excepted.

The first placement put decap back into the freed sites before routing
alone, and stopped on a gap of two sites that no decap fits (DPL-0002). The
decap and the two narrowest fill cells now go back together before routing.

.. table:: What the change list did to the layout (sign-off ``frozen``, ``change.txt``)

   ======================================  ==================================
   Item                                    Count
   ======================================  ==================================
   Cells added, removed, resized, moved    7, 1, 0, 0
   Fill and decap that gave way            7 fill_8, 2 decap_8
   Fill and decap put back                 2 decap_4, 1 decap_8, 4 fill_2,
                                           1 fill_1
   Pins connected anew                     6
   Nets routed again                       16, no router violation
   New cells from their estimate           3.9 to 18.7 um
   ======================================  ==================================

2. Timing before and after (``make 1p-eco-timing``)
===================================================

The first timing script ran in the layout tool's timer with its own
extraction and read the constraints ahead of the parasitics. It gave clk
+3.056 ns of setup where sign-off has +0.781 ns, because the port budgets'
reference register is chosen from the arrivals that the constraints find,
and it took the first path group's slack rather than the least. The script
now runs in OpenROAD's timer on each layout's DEF with sign-off's
parasitics read first, takes the least slack over the path groups, and
covers both cell libraries. Its first version also counted fanout
violations, which crashed that timer (signal 11 in its fanout check), and
sign-off's ``electrical`` covers them. The worst slack through the changed
cells in each mode and corner is shown below.

.. table:: Worst slack through the changed cells, both libraries (ns)

   ==========================  ==================  ==================
   Cell                        Before (1.6)        After (1.7)
   ==========================  ==================  ==================
   Capture stop ``_40931_``    +3.075 / +0.328     +3.079 / +0.332
   Correlator stop ``_29163_`` +4.821 / +0.239     +4.749 / +0.240
   HELD next state             +5.604 / +0.072     +5.674 / +0.070
   Read word bit 0 ``_26895_`` +3.423 / +0.162     +3.308 / +0.202
   ``u_axi.w_data[25]`` D      +6.807 / +0.025     +6.575 / +0.117
   ``u_axi.w_data[22]`` D      +6.387 / +0.026     +6.146 / +0.120
   ``u_axi.s_axi_bvalid`` D    +4.796 / +0.030     +4.516 / +0.122
   ==========================  ==================  ==================

Each entry gives setup (functional mode, slow corner) and hold (shift mode,
fast corner) with sign-off's library. With the kit's library the three AXI
registers had -0.001, -0.001 and -0.000 ns of hold before and +0.09 ns or
more after, and no path through a changed cell is negative in either mode
at either corner with either library. The worst slack of each clock group
moves by at most 0.008 ns (aclk hold in functional mode at the slow corner,
+0.362 to +0.370 ns), and scan_clk hold in shift mode at the fast corner
rises from +0.025 to +0.028 ns with sign-off's library and from -0.001 to
+0.001 ns with the kit's.

3. Sign-off of the ECO (runs ``e17_layout1``, ``e17_function1``, ``e17_signoff1``)
==================================================================================

Sign-off's layout items passed on the first complete layout (run
e17_layout1, 25 items, with the goals that need the bench left for the
function run), and its function items on the copy (run e17_function1:
bench 17 of 17, coverage, mutants 26 of 30 and 19 of 20, gatesim 24 of 24,
faults 3 of 3). The three faults each undo one part of the change, and the
bench fails on each.

.. table:: Release 1.7 against release 1.6 (sign-off)

   ==============================  ===========  ===========
   Figure                          Release 1.6  Release 1.7
   ==============================  ===========  ===========
   Placed standard cells           39,423       39,429
   Cells at synthesis of the copy  32,441       32,745
   Power, workload run             26.74 mW     26.75 mW
   Setup slack                     +0.781 ns    +0.781 ns
   Hold slack                      +0.025 ns    +0.028 ns
   Static IR drop, worst rail      0.07%        0.07%
   Mutants caught                  26/30, 19/20 26/30, 19/20
   ==============================  ===========  ===========

The copy's synthesis has 304 cells more than release 1.6's, because the
synthesis restructures the logic round the changed terms; it is the
reference of ``equiv`` and ``rtl`` and places no cell. The layout has the
six cells that the change list adds net.

4. What was not done
====================

The sweeps of the bench do not clear ``HOLD`` between a correlator sample
and a capture sample one clk cycle later, and sign-off's mutant of capture
port 0's word register (bit 18) survives in the sampling order of its
simulation; both are listed in the verification document (section 11.6).
