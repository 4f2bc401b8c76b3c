==============================
Manakin-SQM design review
==============================

1 Findings
==========

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second time later from the same material.
Each finding below was worked as a concrete case, and the plan was corrected
before the RTL was written. The tables give the failing case, its severity,
the fix and the test or run that covers it. The phase column says whether that
coverage belongs to the trial netlist (T), to the first full pass with
routing and sign-off (F), to the closure of the routed block (C), to
release 1.1 (R), to release 1.2 (D), or to release 1.3 (E, section 2).

The findings of the first review are listed below.

.. list-table:: First review
   :header-rows: 1
   :widths: 6 8 30 28 28 5

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Phase
   * - DR-1
     - high
     - rst_n alone with aclk running releases the divider on either clk parity, so a path between aclk and clk_div2 timed over 17 ns could have 8.5 ns in silicon.
     - No path joins aclk to clk_div2 or clk_div4. The AXI slave talks only to the register file on clk.
     - Bench run ``divider_phase`` (releases on both parities and after shift mode, each with an access in the first cycle). The CI floorplan check finds no path from aclk to the divided clocks.
     - T
   * - DR-2
     - high
     - An interval closes during an add pass, splitting a dump between sets, and the metric engine reads taps that are still changing.
     - A dump belongs to the set open at its dump cycle and its pass finishes there. The tap job starts after the passes into the closed set.
     - Bench run ``dumps`` (closes across the phases of an add pass, compared with the model). RTL assertion that no write reaches a set after the metric engine has taken it.
     - T
   * - DR-3
     - medium
     - An epoch falls just after a count dump while the only holding registers are busy, and samples are lost.
     - Two holding banks. The closing dump is always on time, and a count dump waits while both banks are busy.
     - Bench run ``dumps`` (epochs 1 to 400 clk after a count dump, a 100-clk epoch period).
     - T
   * - DR-4
     - low
     - I at -2048 with the negating chip and no epochs overflows the 24-bit accumulator.
     - The 3,072-sample count dump, with waits bounded at 3,872 addends. RTL assertion on the addend count.
     - Bench run ``dumps`` (I and Q at -2048 for three count periods, each average exact).
     - T
   * - DR-5
     - high
     - A flop at 2.6 ns reads 2.73 ns late-derated, over 2.7 ns, and a crossing reads 0.735 ns of skew.
     - Insertion and skew are judged with OCV. All four trees aim at 2.20 to 2.55 ns before derating.
     - The clock table script on the routed database at both corners, seen to fail once on a bad input.
     - F
   * - DR-6
     - medium
     - A clk flop that reads the divider flop as data sees about -1.4 ns of hold slack.
     - The divider flops drive only the clock muxes and each other. A phase counter on the clk tree gives the phase.
     - RTL assertion that the phase counter equals the divider, exercised by ``divider_phase`` and by the divider phase test.
     - T
   * - DR-7
     - high
     - Rotated east macros get Metal4 bars parallel to the Metal5 straps, so four macros get no supply.
     - Every macro unrotated (R0 or MX), in three rows.
     - The CI floorplan check (orientation, a via on every SRAM supply bar). Sign-off macros, grid and ir.
     - T
   * - DR-8
     - medium
     - Periods of 8.503 ns, goals read on one run only, a cell limit read as a target.
     - Periods 8.500, 17.000 and 34.000 ns, goals on the largest figures of every run, the cell limit a ceiling.
     - ``signoff validate`` on the limits, sign-off of sdc and goals, the count at first synthesis in runs/.
     - T
   * - DR-9
     - medium
     - Sizing from synthesized cells leaves out scan replacement and gives 53 to 55%.
     - Starting utilization counts the cells after scan replacement.
     - Utilization from the CI floorplan check on the placed database after scan replacement.
     - T
   * - DR-10
     - low
     - A macro's pin edge faced a blank macro end or faced away from its logic.
     - Rows rearranged so that every pin edge faces its logic.
     - The CI floorplan check of the strip in front of each pin edge. The congestion map at global route.
     - T

The cases of the second review are listed below.

.. list-table:: Second review
   :header-rows: 1
   :widths: 6 8 30 28 28 5

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Phase
   * - R2-1
     - medium
     - Tap averages closed after a number of snapshots cut an epoch, so a clean code gives a different shape metric in every interval.
     - Tap intervals close at an epoch strobe after a configured number of whole epochs, apart from the spectrum intervals.
     - Bench run ``review_cases`` (equal shape results in every interval of a clean periodic signal).
     - T
   * - R2-2
     - medium
     - An asynchronous reset clears the request and payload flops of the aclk to clk crossing at different times, so the other side can take a torn request or response.
     - The crossing flops between aclk and clk clear synchronously, from a reset registered on their own clock.
     - Bench run ``reset_min`` (reset asserted in every clk cycle of a write and of a read, each dropped or completed whole).
     - T
   * - R2-3
     - high
     - Only the replica is delayed, so every tap lies on the late side of the peak and no symmetry metric can be formed.
     - The sample is delayed by N_TAPS/2 cycles. With sample and chip aligned at the port, the peak is at tap N_TAPS/2.
     - Bench run ``review_cases`` (a clean aligned signal peaks at tap N_TAPS/2, and the early side is measured).
     - T
   * - R2-4
     - medium
     - rst_n can cut a clock pulse or move an address at a macro's edge and corrupt masks and twiddles.
     - SRAM contents are undefined after rst_n, and software reloads twiddles and masks before enabling.
     - Bench run ``reset_core`` reloads twiddles and masks after rst_n. The bench cannot reach the memories to scramble them; the gate-level runs of sign-off start from random memory contents.
     - T
   * - R2-5
     - medium
     - The closed spectrum is overwritten 4,608 clk_div2 cycles after a close, so a slow reader mixes two intervals.
     - CTRL.HOLD stops both paths at their next close and keeps every result until software restarts.
     - Bench run ``review_cases`` (spectrum and averages read twice, far apart, under HOLD).
     - T

The routed block was reviewed a third time, from its run records, layout
picture, constraints, flow and checks, after the first whole sign-off. Its
cases are listed below. The RTL change of R-1 takes its reason from this
review, after the RTL freeze at commit eb723e5.

.. list-table:: Review of the routed block
   :header-rows: 1
   :widths: 6 8 30 28 28 5

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Phase
   * - R-1
     - high
     - In RTL simulation the divider flops toggled in the non-blocking update of a clk edge, so registers on clk_div2 and clk_div4 took the value that clk registers took at that same edge. In silicon, with balanced trees and hold met, they take the value from before the edge.
     - The divider flops are updated with blocking assignments, so the divided clocks rise before any clk register updates. The netlist is unchanged.
     - ``make crossing-order`` (99 clk_div2 and 50 clk_div4 edges take the pre-edge value, and the clock unit of eb723e5 fails). Every bench run passes in the new order in both simulators and in the gate-level runs. Bench run for STATUS.BUSY around a reset during an FFT.
     - C
   * - R-2
     - medium
     - Two of the five surviving mutants looked reachable through the ports: the scan clock input of the clk_div4 mux, and the holding-bank clock gate.
     - Better tests at the ports, up to three attempts for each survivor (``busy_reset`` and the restarts of ``meeting``). The design and the draw are unchanged. None of the five was caught, so the score stays open in the pending list with the tests tried.
     - Sign-off mutants check (25 of 30), with the attempts listed in the verification document. For the scan clock input of the clk_div4 mux the specification defines no function in shift mode, so no test was written.
     - C
   * - R-3
     - medium
     - The metric engine was listed as retimed, so the register-by-register check proved none of its registers and 81 compare points rested on random cycles.
     - No register moved. The check paired the CORDIC's one-bit valid flags, an ascending unpacked array, in reverse order to the synthesized names, and 111 registers that read them differed. The array is declared with a descending range, which gives the same netlist, and the retimed entry is removed.
     - Sign-off rtl check with no retimed entry (run record rtl_proof). The 81 registers that load from products still rest on random cycles, since the check's solver leaves them undecided.
     - C
   * - R-4
     - medium
     - The sample tap's input registers and the alarm register were left to placement, so long wires ran from the west and north pins into the core, with large antenna ratios.
     - Each port buffer and register is stood in a row at its pin after global placement and fixed, and the chains are packed again after each hold repair.
     - The floorplan check measures each of the 28 pin-to-register wires against 60 um after placement, the tree, routing and the ECO, and fails on a layout with one register moved 300 um. The hand-off LEF's largest cumulative antenna ratio on these pins fell from 1,389.8 to 20.2 on the release layout (integration notes, section 8).
     - C
   * - R-5
     - low
     - The worst paths were not in the run records.
     - Excerpts of the worst setup path of each clock group and of the worst hold path of each mode.
     - ``make worst-paths`` on the whole sign-off run.
     - C
   * - R-6
     - low
     - The fill list left out the decap cells, so the block had no decoupling beyond the cells' own.
     - No arrangement of the kit's decap cells beside any library cell gave the marker, and the earlier statement had no run behind it. Decap cells (29,120 on the release layout, about 988 pF) are inserted before detailed routing.
     - Sign-off drc with the main and extra rules on the final layout, and a trial of every library cell beside both decap cells in every flip (run record pins_and_decap).
     - C

Release 1.0 was reviewed from what it delivered: the README, run records,
pending list, testbench, constraints, clock table, worst paths and layout
picture, with a whole sign-off on a clean checkout of commit 1a3a692. Its
cases are listed below. They change tests and documents only, under the RTL
freeze.

.. list-table:: Review of release 1.0
   :header-rows: 1
   :widths: 6 8 30 28 28 5

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Phase
   * - M-1
     - medium
     - No run drove scan mode with an outcome that was read, so a mutant that inverts scan_clk at the clk_div4 mux, making the metric engine capture on the other edge in scan mode, survived.
     - Capture mode (``scan_mode`` 1, ``scan_en`` 0) is specified, with entry from reset and exit into reset while every clock is stopped, the ready edge and the exact transfer latency of each memory clock at the ports.
     - Bench run ``divider_phase`` (capture-mode transfers through both memory agents, exact latencies, readies, alarm), passing on the RTL and on both netlists. The mutant check catches the survivor.
     - R
   * - M-2
     - medium
     - The AXI read data of a read refused because it was accepted before the core went into reset was never checked after a read of non-zero data, so a mutant that dropped its load survived.
     - The interface specification defines the response fields in every cycle. A read of ID comes ahead of every refused read.
     - The bench's response-field check in every aclk cycle of every run (``reset_min`` and ``reset_core`` catch the survivor).
     - R
   * - M-3
     - low
     - A mutant that makes the FFT read the twiddle table in every cycle survived with no test tried.
     - None needed. The added read has the address of the read before it, no write reaches the table while BUSY is 1, and the twiddle register never takes a word that only the added read delivered.
     - Differential simulations of the twelve runs and of rst_n at 40 points of an FFT, with no port or macro pin difference (verification, section 4.1). The survivor stays listed there.
     - R
   * - M-4
     - low
     - The reasoning that an inverted clock on a holding-bank gate captures the same value had no test behind it.
     - None needed in the specified modes. The gate enable changes only on rising clk edges or with the reset that clears the bank.
     - Differential simulations of the twelve runs and of resets at the first three dumps, with no difference. With ``scan_en`` held at 1 in functional mode the RTL differs at the ports, a case the specification does not define (verification, section 4.1).
     - R
   * - R-7
     - low
     - Synthesis warnings on the divider flops and on the release of resets by ``scan_mode`` were not accounted for.
     - The tools notes name the reader behind each divider warning and group the reset warnings by cause, none of them a race in this design. The verification document says why the bench passes in both sampling orders and how capture mode changes ``scan_mode`` with every clock stopped.
     - Synthesis of copies of the RTL with one cause removed at a time (Manakin-SQM tools, section 5). Verification, section 3.5.
     - R
   * - R-8
     - low
     - The README said that the register check proves every register of the metric engine, while 81 registers rested on random cycles, and 107 on the clean-checkout run, with ``u_corr.hold_word_q`` among them.
     - The register check's record gives the count and the registers of each run. The extra 26 follow the machine's load, since the check's first solver stage gave no result on a loaded machine. The README and release notes say what the check proves.
     - Runs ``rtl_idle`` (81) and ``rtl_loaded`` (107) of the check alone on the release 1.0 layout (Run record: rtl check of the netlist, section 5).
     - R


The plan for release 1.2, which lowers power and cell count on the same
outline, was reviewed before the work from the requirements, the plan and the
released RTL. Its cases are listed below with the test or run that covers
each.

.. list-table:: Review of the plan for release 1.2
   :header-rows: 1
   :widths: 6 8 30 28 28 5

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Phase
   * - P-1
     - high
     - A shared addend stage on the broadcast sample alone makes tap k invert sample S(n) with the chip of tap k-1, since the chip line shifts every cycle: the peak moves by one tap, PEAK_MAG reads about 0.91 of the peak and the alarm rises on a clean signal. A stage on ``bank_i`` itself would shift every snapshot too, because the capture reads ``bank_i`` against ``bank_first``.
     - The shared stage stands on the taps' branch only (``add_i``, ``add_q`` in u_corr), the chip line runs one flop longer (``chip_tail``) and tap k takes chip k+1, so each tap inverts the sample with the chip that it used before. ``bank_i`` and ``bank_q`` are unchanged (specification, section 2.3).
     - The locked bench on the RTL and on both netlists (sign-off's bench and gate-level checks), the register check and the equivalence check of sign-off, in the release run.
     - D
   * - P-2
     - medium
     - A gate that opens only while work is in flight stays shut for the clears on enabling, so results that only the enabling clears keep an old fail and the alarm returns without a closed interval.
     - Only the CORDIC stages, the bin pair and levels and the tap job's word are gated, each gate open in every cycle in which a register behind it takes a new value. The close notices, job control and every result that enabling clears run free (specification, section 2.8).
     - The locked bench's restart runs (``reset_core``, ``busy_reset``, ``alarm_tap``, ``alarm_spec``) on the RTL and both netlists. RTL assertions ``a_pair_gate``, ``a_level_gate`` and ``a_word_gate`` in every run; the faults ``tap_gate_late`` and ``spec_gate_late`` make them fail the bench (sign-off's fault check).
     - D
   * - P-3
     - low
     - With the restart and dump issued one cycle early instead of a shared stage, a close in the cycle where the tap job ends is refused and later intervals shift by one epoch.
     - The alignment is kept with the stage on the taps' branch (P-1); restart, dumps and the close decision are issued in the same cycles as before.
     - As P-1.
     - D
   * - P-4
     - low
     - In capture mode a gated register of an idle metric engine keeps what a scan pattern loaded, where an ungated one takes its next state.
     - The specification's capture section says that a gated register takes the next state of the gated design and holds while its enable is 0, as the holding banks do (section 4.4); the interface specification says the same for capture mode.
     - The locked capture-mode run ``divider_phase`` on the RTL and both netlists, and the scan shift through every chain of the final netlist.
     - D

2 Release 1.3
=============

Release 1.3 adds ``ALARM_MASK`` and ``ALARM_LOG`` to the register file as an
ECO on the routed release 1.2 layout, with the RTL and test changes as
patches to a copy of the sources. Its plan was reviewed before the work in
the same way as that of release 1.2, from the requirements, the plan, the
change and the release 1.2 layout and records. Cases E-1 to E-5 come from
that review. S-1 and S-2 come from the review of what release 1.2 delivered
and are fixed in the same release. The cases are listed below with the test
or run that covers each.

.. list-table:: Review of release 1.3
   :header-rows: 1
   :widths: 6 8 30 28 28 5

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Phase
   * - E-1
     - high
     - A change list taken as the difference between the release 1.2 netlist and a fresh synthesis lists thousands of gates, because synthesis numbers its gates afresh and the layout has added about 7,350 cells since. They cannot be placed in a filled layout without moving others.
     - The change list (``eco/change_list.tcl``) is written from the changed logic alone, in the database's own instance and net names: 4 new flops, 31 new gates, one gate removed (``_29002_``, the alarm's next-state gate) and the inputs of 3 flops moved (``regs_rdata[0]``, ``regs_rdata[1]``, ``regs_error``).
     - ``equiv`` and ``rtl`` of the ECO configuration, both passing (runs ``eco_equiv1`` and ``eco_rtl1``). The frozen check's figures in the ECO's run record: 35 cells added, 1 removed, none resized or moved.
     - E
   * - E-2
     - high
     - The frozen placement item lets no cell of the start layout move or go, yet the change removes the alarm's next-state gate, and fill cells give way to the new cells.
     - The ECO configuration's frozen exceptions name the removed gate and the four new flops, which the clock tree item counts as new sinks, each with its reason. The check counts no fill or decap, and an exception that matches no change fails it, so the 70 fill and 3 decap cells that gave way are listed in the ECO's run record instead. No moved cell (``cells_moved`` 0) is a goal.
     - ``frozen`` and ``goals`` of the ECO configuration.
     - E
   * - E-3
     - medium
     - Four flops on one clk leaf driven by a buf_2 add about 31 fF to it, about 75 ps derated at every sink of the leaf. On a leaf that holds one of the latest clk sinks, skew would rise from 0.526 to about 0.60 ns, and hold at the fast corner would fall on paths that the change does not touch.
     - Each new flop is placed on a clk leaf of its own that has room (4 to 6 sinks before, fanout limit 8) and an arrival inside the window with 50 ps to spare. The paths into and out of every sink of those leaves are timed before and after the change in both modes at both corners.
     - The clock table before and after the change at both corners, ``slack`` of the ECO configuration, and the chosen leaves and their loads in the ECO's run record.
     - E
   * - E-4
     - medium
     - A thirteenth bench run fails the design check, which allows twelve at most.
     - The new cases go into the case files of existing runs (``alarm_tap``, ``alarm_spec``, ``meeting``, ``reset_axi``, and the reset values in every run). The bench keeps its twelve runs, 10.7 s of simulation together in sign-off's bench check.
     - ``design`` and ``bench`` of the ECO configuration (run folder ``build/signoff/eco_fn2``, verification, section 7.5).
     - E
   * - E-5
     - medium
     - The bench opens its cases at a fixed path, so a copy patched only in its expectations still reads the frozen cases.
     - The copy's bench reads ``build/eco/src/tests/cases/bench/`` (``eco/bench.patch``).
     - ``bench`` of both configurations.
     - E
   * - S-1
     - low
     - The hand-off view check's fall tolerance for clk had been widened from 5% to 6% to fit the release 1.2 layout.
     - The view writer counted the registers of the divided clocks under clk. A divided clock falls on a rising edge of clk, so the writer's latest fall was a clk_div4 register that follows clk's rise at the divider flop (``u_metric.x_hold[10]``, equal to the last digit). With those registers counted from their own clocks' edges, the writer's tables match the registers within 0.006 ps, and both edges of every clock tree path table, the writer's and the shipped ones, are held to the rise tolerance (0.5 ps up to 0.65 ns input slew, 2% at the two largest slews).
     - ``make handoff-fails``, which plants four clk fall values 0.01 ps inside and past the bounds. The two past them must fail.
     - E
   * - S-2
     - low
     - The clock table of the release 1.2 run named commit ``2e6de80-dirty``, because ``--record`` had written ``runs/signoff.csv`` before the table was made.
     - make reads the commit once, before any step writes into the checkout, and passes it to every record (clock table, worst paths).
     - The records of the release 1.3 run, which name its commit.
     - E

Release 1.4 adds a 143.22 MHz speed grade of the release 1.3 function in the
same slot of the chip, with its own synthesis, layout and sign-off
configuration, while releases 1.2 and 1.3 stay frozen. Its plan was reviewed
before the work from the requirements, the plan and the released project.
Cases G-1 to G-4 come from that review, and T-1 and T-2 from the review of
what release 1.3 delivered. The cases are listed below with the test or run
that covers each.

.. list-table:: Review of release 1.4
   :header-rows: 1
   :widths: 6 8 30 28 28 5

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Phase
   * - G-1
     - medium
     - The outline stays and the floorplan check holds the starting utilization to 52.0 +- 0.5% (release 1.3: 51.9%), which leaves about 18,000 um2. A carry select on the upper 12 bits of all 48 accumulators needs 576 mux2 and 576 xor2 cells, about 18,800 um2, before its carry chains, and synthesis at tighter periods grows every near-critical path.
     - The accumulate loop's fixes go in order of area: synthesis and layout at the grade's periods first, a register copy of the addend per group of taps only if a report shows that they miss, a carry select last. Synthesis at the grade's periods added 2,613 um2 (1,431,206 against 1,428,593 um2, 32,378 cells against 32,213), and the layout met the loop with it, so no RTL change was made.
     - The grade's first synthesis and the floorplan check on its global placement (51.89%), ``placed_cells`` of the grade (run record "Release 1.4 grade").
     - G
   * - G-2
     - low
     - A locked uncertainty rounded up to 0.210 ns fails the sdc check against the SDC's 0.03 x 6.982 = 0.20946 ns (1e-5 ns tolerance), on every landing through the early sign-off.
     - The locked values are exactly 3%, and ``constraints/func_143.sdc`` writes the setup uncertainty as 0.03 times each period.
     - ``sdc`` of the grade's configuration and its early sign-off in continuous integration.
     - G
   * - G-3
     - low
     - Port budgets count from the mean arrival, not the period: with clk's reference at 2.211 ns and sinks from 2.063 to 2.589 ns, the alarm has about 2.1 ns and ``tap_*`` about 2.2 ns, not 2.47 and 2.97.
     - The specification (section 11.2) states the budgets from the reference arrivals.
     - ``slack`` of the grade's configuration and the port paths in its worst-path report.
     - G
   * - G-4
     - low
     - A clean signal at tap C+-6 gives 61/128 of the peak at 11.5 samples a chip and 73/128 at 14, and the bin width goes from 229.7 to 279.7 kHz, so a mask bounded at 69 there fails every clean interval on the grade, and the unchanged ID cannot tell software which masks to load.
     - The specification (section 11.3) and the integration notes state that the taps are one sample apart, that the correlation shape and the bins scale with the sample rate, that masks are loaded for each grade, and that software takes the grade from the payload's configuration. The ID stays.
     - The release 1.4 specification and integration notes (documents, not a test).
     - G
   * - T-1
     - low
     - The README's ECO picture stood between two bullets of the status list and split it in two.
     - The picture stands after the list.
     - The README as rendered.
     - G
   * - T-2
     - low
     - Metal density was measured on the release 1.2 layout only, and the integration notes carried it for release 1.3.
     - ``make handoff-density`` is run on every released layout, and the integration notes give each with its run.
     - Density of the release 1.3 and grade layouts in the integration notes, section 9.
     - G

Release 1.5 is a compact derivative of the 117.6 MHz function for a smaller,
square slot, with its own floorplan, trees and sign-off configuration, while
releases 1.2, 1.3 and 1.4 stay frozen. Its plan was reviewed before the work
from the requirements, the plan and the released project. Cases C-1 to C-3
come from that review, and T-3 to T-5 from the review of what release 1.4
delivered. The cases are listed below with the test or run that covers each.

.. list-table:: Review of release 1.5
   :header-rows: 1
   :widths: 6 8 30 28 28 5

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Phase
   * - C-1
     - medium
     - A south row of u_cap0 and u_avg ends at 1,509.97 um and leaves the scan pins a 21.9 um window (19 pins at 0.96 um pitch need 18.2 um) and their port buffers a pocket closed by halos, so scan_clk, scan_en and the chain heads leave only through a macro channel or the die margin.
     - The south row is u_cap0 and u_twid, which leaves the scan pins a window of 389.4 um, and the floorplan check holds each side's pin window to at least 200 um (specification, section 12.3).
     - ``pin_window`` of the derivative's floorplan check in CI and in sign-off, which fails on a layout with the twiddle bank moved to the south-east corner (``make compact-check-floorplan-fails``); ``placement`` and ``slack`` of the scan ports in sign-off.
     - C
   * - C-2
     - medium
     - With 40 um channels wherever pins do not face each other, u_avg's pin edge faces u_twid's blank edge 40 um away, and the pin strip check (60 um free of SRAMs in front of every pin edge) fails for u_avg, and for u_mask if it faces u_spec's blank edge.
     - 60 um in front of every pin edge, 40 um only between two blank edges. The working banks and the spectrum and mask banks face each other across pin channels, and the averager's pins face the north band (specification, section 12.2).
     - ``pin_strip`` of every macro in the derivative's floorplan check in CI and in sign-off, which fails on a layout with a pin edge 40 um from a blank edge; the layout picture in the run record.
     - C
   * - C-3
     - low
     - The plan's "25% smaller" is the wrong figure: the core is 20.3% smaller and 9% taller, so the vertical reach from a clk root at mid height on the west edge grows from 709 to 775 um while the horizontal reach falls from 2,128 to 1,552 um.
     - The specification (section 12.5) estimates the trees from the distances to the roots: about 2,330 um to the farthest sinks against about 2,840 um, and about 1.67 ns for clk's tree before the delay cells at its root.
     - The first tree's clock table at both corners (``make compact-first-tree``, its tree arrived at 1.40 to 1.66 ns before the root delay cells) and the clock table of the final layout.
     - C
   * - T-3
     - medium
     - The trees are built for 75 ps of slew (130 ps at the leaves) with the layout tool's estimates, but the extracted trunk nets into the leaf buffers reach 151 ps on both grades, so the trees seemed balanced on estimates that the routed trees do not keep.
     - The tree levels were measured. The layout tool prices clock trunks by the layers on which they will be routed, and its estimate after the tree step already showed about 145 ps on those trunks: the 75 ps aim binds only at the register clock pins. The derivative keeps the layout tool's pricing, and the run record gives the estimated and extracted slew and arrival of every tree level.
     - ``make tree-levels`` in the derivative's sign-off, with its failing case (``make tree-levels-fails``); the comparison table in ``runs/reports/tree_levels_compact.rst``.
     - C
   * - T-4
     - low
     - The layout flow, synthesis and the hand-off Liberty views read the kit's cell library (revision 0.1.4), while sign-off and the clock table read the platform's copy (revision 0.1.3), which is faster on long paths.
     - The integration notes (section 15) give the library revision of each hand-off view and of each figure that the top uses, and the worst slack of each configuration with both libraries.
     - ``make release-endpoints`` (releases 1.2 and 1.3), ``make grade-endpoints`` and ``make compact-endpoints`` in the whole sign-off, each with both libraries.
     - C
   * - T-5
     - low
     - The grade's run record closed four of its five classes with "see the worst-path report" instead of their figures.
     - The closure tables of the grade's and the derivative's run records give each class's slack before and after.
     - The run records "Release 1.4, the 143.22 MHz grade" (section 4) and "Release 1.5, the compact derivative".
     - C

Release 1.6 is a derivative of the 117.6 MHz function with single-port
capture banks in a smaller 1.5:1 slot, while releases 1.2 to 1.5 stay
frozen. Its plan was reviewed before the work from the requirements, the
plan and the released project. Cases M-1 to M-3 come from that review, and
T-6 and T-7 from the review of what release 1.5 delivered. The phase column
gives S for this release. The cases are listed below with the test or run
that covers each.

.. list-table:: Review of release 1.6
   :header-rows: 1
   :widths: 6 8 30 28 28 5

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Phase
   * - M-1
     - high
     - With the port read at the first clk edge after the request and the word registered on clk at the next clk edge, which is a clk_div2 edge, the word register loads again at the shared edge where the FFT takes it. Silicon and the RTL give word k, but the netlists, simulated without delays, and the mutant check's design give word k+1 in all 512 stage-1 reads, so the bench fails on both netlists while CI's RTL bench passes.
     - The port reads only at the mid edge, registers the word at the next mid edge and holds it across the shared edge at which the FFT's read register takes it (specification, section 13.2). The read latency stays four clk cycles, so SNAP_CYCLES (4,657) and LATENCY (271) are release 1.3's.
     - The locked bench on the derivative's RTL and on both netlists in sign-off (bench and gatesim); ``make 1p-port-order``, which checks every word in the RTL and the netlist order, and ``make 1p-port-order-fails``, which must fail on a port that loads its word at the shared edge (543 words of request k+1 in the netlist order); the derivative's mutants.
     - S
   * - M-2
     - low
     - Release 1.3 placed 39,721 cells against the 40,000 goal, and the change adds word flops, address multiplexers, phase gating, leaf buffers and hold cells.
     - A budget of about 250 cells at synthesis, checked at the first synthesis.
     - The first synthesis: 32,449 cells against release 1.3's 32,213, 236 more (226 without buffers). Sign-off's ``placed_cells`` goal on the final layout.
     - S
   * - M-3
     - low
     - The start area of release 1.3 is 1,565,466 um2, so the die limit leaves about 16,000 um2 for the change at 52.0%.
     - The specification (section 13.3) states the derivative's measured start area, 1,425,573 um2, of which the change's own cells take 1,967 um2.
     - The derivative's floorplan check in CI and in sign-off (52.03% of the core, 1.505:1).
     - S
   * - T-6
     - low
     - The endpoint script and sign-off differed by up to 0.022 ns of setup and 0.013 ns of hold on the same library and layout, without a known cause, while the integration notes gave the top the script's port paths.
     - The script ran in the layout tool's timer, which leaves pins held by case analysis out of output slews (the scan clock muxes), times the inputs of a gate that carry one signal as switching together, and refers the port budgets to another register with a common path credit. It now runs in OpenROAD's timer, which sign-off runs, reads the layout's DEF, and reads the parasitics ahead of the constraints as sign-off does. The integration notes (section 15) give the cause and tell the top to use sign-off's figures, which the corrected reports equal.
     - ``make release-endpoints``, ``grade-endpoints``, ``compact-endpoints`` and ``1p-endpoints`` in the release run; the script stops in the layout tool's timer. Worst slacks of every configuration equal sign-off's (integration notes, section 15).
     - S
   * - T-7
     - low
     - Five levels of the compact derivative's divided trees differed by 15.5 to 19.1% between estimated and extracted worst slew, listed without a cause.
     - The tree level report names, for each level over 15%, the net with the worst slew, its driver, fanout, pin load, estimated and routed wire, routed layers and the cause worked out from the two reports. The causes were the estimate's wire model (Metal5 at 0.086 fF/um, tree leaves at the signal wire's 0.173 fF/um, vias at 2 ohm, where sign-off extracts 0.10 to 0.13 fF/um and 20 ohm) on four levels and a routing detour on the fifth. The estimate now prices clock wires and vias as sign-off extracts them, and the compact layout keeps one level over 15%, the detour.
     - ``make tree-levels`` and ``make 1p-tree-levels`` with their failing cases; ``runs/reports/tree_levels_compact.rst`` and ``runs/reports/tree_levels_1p.rst`` (one level over 15% on the derivative, a Metal5 trunk, with its cause).
     - S

Release 1.7 is the single-port derivative with ``HOLD`` committed at its
first sample (specification, section 2.2), made as an ECO on the routed
release 1.6 layout, while releases 1.2 to 1.6 stay frozen. Its plan was
reviewed before the work from the requirements, the plan and the released
project. Cases K-1 to K-5 come from that review, and V-1 and V-2 from the
review of what release 1.6 delivered. The phase column gives E for this
release. The cases are listed below with the test or run that covers each.

.. list-table:: Review of release 1.7
   :header-rows: 1
   :widths: 6 8 30 28 28 5

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Phase
   * - K-1
     - medium
     - Hold of zero or more with the flow's cell library cannot be reached by repairing the changed nets alone, because release 1.6 misses hold by 0.001 ns at three AXI registers behind input ports (``u_axi.w_data[25]``, ``u_axi.w_data[22]``, ``u_axi.s_axi_bvalid``) in shift mode at the fast corner, on nets that the change does not touch.
     - The change list also places a delay cell before the D input of each of the three registers, in free sites next to it.
     - The ECO's endpoint report with both libraries (``make 1p-eco-endpoints``), and ``slack`` and ``frozen`` of the ECO configuration.
     - E
   * - K-2
     - low
     - The reset X check's bench expects ID 0x53514D02 and fails on any other, so it fails on the ECO unless patched.
     - ``eco/1p/xcheck.patch`` sets the expected ID to 0x53514D03 in the copy.
     - The ECO's reset X check on the copy's RTL, synthesis and final netlist in ``make signoff`` (``1p-eco-reset-xcheck``, ``reset-xcheck-final``).
     - E
   * - K-3
     - low
     - The ECO level's limits must be in the lock, and the ECO's bench and case patches, which judge the new RTL, are compared by nothing until they are locked.
     - The limits of ``manakin_sqm_1p_eco`` are copied from the lock unchanged. The bench and case patches are locked at release, as release 1.3's were.
     - ``lock`` of the ECO configuration.
     - E
   * - K-4
     - low
     - A new flop adds a clock tree sink, which the ``clock_tree`` item counts, so an ``except`` of removed cells alone fails ``frozen`` with one new flop.
     - ``except`` names exactly the cells that the change list removes and the clock pin of any new flop. The change needs no new flop, so it names one removed gate (``_49229_``).
     - ``frozen`` of the ECO configuration (7 of 7 items).
     - E
   * - K-5
     - low
     - Releases 1.0 to 1.2 share the fault, so an erratum that named only releases 1.3 to 1.6 would give software that reads ID version 1 no workaround.
     - The erratum covers every release before 1.7, ID versions 1 and 2.
     - Release notes, section 13, and integration notes, section 17.
     - E
   * - V-1
     - low
     - ``1p/1p.mk`` defined a recipe for ``build/1p/flow/floorplan_bad.def``, which the Makefile's rule for the flow folder's ``floorplan_bad.def`` also made under ``VARIANT=1p``, so make warned of an overriding recipe 57 times in one ``make signoff`` and the include order chose the recipe. The compact derivative's case had the same conflict.
     - The derivatives' failing cases have names of their own (``floorplan_bad_1p.def``, ``floorplan_bad_compact.def``), so every target has one rule.
     - ``make signoff`` and ``make ci`` print no overriding recipe, and the frozen layouts rebuild byte for byte.
     - E
   * - V-2
     - low
     - Release 1.6's mutant score was exactly the bar (26 of 30), with a survivor on the capture port's word register (bit 18 of port 0's word inverted), which the spectrum checks allow.
     - The release 1.7 copy's bench has a case that catches it at the ports (verification, section 11).
     - ``mutants`` of the ECO configuration on the copy's RTL with the copy's bench.
     - E
