# Manakin-SQM

Manakin-SQM is the signal quality monitor of a navigation-satellite payload
ASIC. It correlates the payload's own transmitted baseband against a delayed
replica of the code at 24 complex taps, transforms 512-sample snapshots into
an averaged power spectrum, and raises a registered alarm when the chip shape
or the spectrum leaves the masks that software loads over AXI4-Lite. The
block is one flat level, `manakin_sqm`, in IHP SG13G2, with eight SRAM
macros, four synchronous clocks and a scan shift mode. It comes in two speed
grades for the same slot of the chip: 117.6 MHz (clk 8.500 ns, release 1.3)
and 143.22 MHz (clk 6.982 ns, release 1.4), and as a compact derivative of
the 117.6 MHz function for a smaller, square slot of a second chip
(release 1.5), and as a derivative with single-port capture banks in a
smaller 1.5:1 slot (release 1.6), whose `HOLD` control release 1.7 fixes as
an ECO on its routed layout.

![Routed layout of the 117.6 MHz grade (release 1.3)](doc/figures/routed_small.png)

## Release 1.7

Release 1.7 fixes the `HOLD` control of the single-port derivative (level
`manakin_sqm_1p_eco`): the hold is committed by its first sample. Each path
still samples `HOLD` at its own boundary, and also stops there when the
other path has already stopped, whatever `HOLD` then reads; `HELD` rises
once both paths have stopped and both verdicts are formed, and stays until
`ENABLE` is cleared. `ID` reads 0x53514D03 (version 3). Every other
register, window, port, average, latency and timing is release 1.6's
(specification, sections 2.2 and 14; interface description; integration
notes, section 17). Every earlier release (1.0 to 1.6, ID versions 1 and 2)
keeps its function and carries the fault as an erratum, with its workaround
(release notes, section 13.1).

The change is made as a late change to a signed-off block: an ECO on the
routed release 1.6 database, which stays frozen. `make` rebuilds the release
1.6 layout from its unchanged patches and scripts, checks its DEF digest
(cdc730118920), and applies the change list (`eco/1p/change_list.tcl`, by
`eco/1p/apply.tcl`): two OR gates into the stop terms, a three-input NAND
for `HELD`'s next state in place of the four-input one, a NAND into bit 0
of the read word, and a delay cell before each of three AXI registers that
missed hold by 0.001 ns with the kit's cell library. Every RTL and test
change is a patch in `eco/1p/` that `make` applies to a copy in
`build/1p_eco/src`, whose synthesis is sign-off's reference. The ECO has its
own configuration (`signoff/manakin_sqm_1p_eco.toml`) with the same limits,
a `[frozen]` table on the release 1.6 layout and its own goals.
`make VARIANT=1p_eco final` builds it, and `SIGNOFF_VARIANTS=1p_eco` signs
it off alone.

All six configurations were signed off from one clean checkout of commit
55d609c with an empty build folder by one `make signoff` (run record
`runs/release_1_7.rst`, 200 minutes): release 1.2 rebuilt byte for byte (DEF
sha256 9cf89d34486c), SIGNOFF PASS with 31 checks; the release 1.3 ECO
rebuilt byte for byte (2dd2215f4676), SIGNOFF PASS with 32; the 143.22 MHz
grade rebuilt byte for byte (224192ae15d6), SIGNOFF PASS with 31; the
compact derivative rebuilt byte for byte (4b098c8538b2), SIGNOFF PASS with
31; the single-port derivative rebuilt byte for byte (cdc730118920), SIGNOFF
PASS with 31; release 1.7 (c9148ba4e07c), SIGNOFF PASS with 32, every goal
met (26.75 mW, 39,429 cells, no cell moved). Every project check of the six
configurations passed, all in one run of one commit. `signoff run
signoff/manakin_sqm_1p_eco.toml --release` on the same build, with its own
output folder, ends in SIGNOFF PASS with 33 checks (record 17 of 17
compared). The change list, its failed first version and the timing before
and after are in `runs/release_1_7_eco.rst`.

![Placed cells round the release 1.7 change: new gates red, hold cells orange](doc/figures/eco_area_1p.png)

Release 1.7 beside release 1.6; the figures are those of run release_1_7
(commit 55d609c) for release 1.7 and of run release_1_6 (commit fed3532)
for release 1.6 unless the row names another run.

| Target | Release 1.6 | Release 1.7 (ECO) | Source |
|---|---|---|---|
| ID | 0x53514D02 | 0x53514D03 | reset X check, testbench |
| HOLD cleared while enabled | HELD 0, BUSY 1, or one path runs on (erratum) | both paths stop, HELD rises | testbench `review_cases`, `make 1p-eco-port-modes` |
| Change to the layout | -- | 7 cells added, 1 removed, 0 resized, 0 moved, 16 nets routed again | sign-off frozen, `change.txt` |
| Layout (DEF sha256) | cdc730118920 | c9148ba4e07c | `make final` |
| Setup slack, slow corner | +0.781 ns | +0.781 ns | sign-off slack |
| Hold slack, every mode and corner | +0.025 ns | +0.028 ns | sign-off slack |
| Hold with the kit's cell library, every endpoint | -0.001 ns (3 AXI registers, shift, fast) | +0.001 ns, no failing endpoint | `make 1p-eco-endpoints` |
| Paths through changed cells, both libraries | -- | none negative | `make 1p-eco-timing` |
| Sample tap input, 3.8 ns after clk | +3.374 ns | +3.374 ns | `make 1p-eco-endpoints` |
| Alarm output, 4.3 ns before clk | +3.435 ns | +3.435 ns | `make 1p-eco-endpoints` |
| AXI input / output, 8.0 / 8.5 ns, aclk | +6.201 / +6.710 ns | +6.146 / +6.710 ns | `make 1p-eco-endpoints` |
| Insertion and skew of every clock | clk 2.580 ns, skew 0.440 ns, worst crossing 0.489 ns | unchanged | `make clock-table` |
| Power on the workload run, goal 29.0 mW | 26.74 mW | 26.75 mW | sign-off power and goals |
| Placed standard cells, goal 40,000 | 39,423 | 39,429 | sign-off placement and goals |
| Cells moved, goal 0 | -- | 0 | sign-off goals |
| Static IR drop per rail, limit 3% | 0.07% | 0.07% | sign-off ir |
| Mutants caught, bars 85% and 70% | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | sign-off mutants |
| Scan chains | 7 of 896 and 1 of 895 flops | unchanged | `make scan-shift` |
| DRC and LVS | clean | clean | sign-off drc, lvs |

Closed at release 1.7:

* The ECO's locked limits (`signoff/manakin_sqm_1p_eco.limits.toml`) and
  its configuration, which freezes the release 1.6 layout with only the
  removed gate excepted (review K-3, K-4).
* The function: the other path's stop flag in each stop condition, `HOLD`
  out of `HELD`, ID version 3; the model, the case generator and the bench
  with the `HOLD` cases of `review_cases`, each checked against the model
  and each fault of the configuration seen to make the bench fail; the
  reset X check with the new ID (K-2); `make 1p-eco-port-modes` with the
  group of a cleared `HOLD`, which release 1.6 fails, passing.
* The change list in the database's names, with the delay cells that bring
  hold with the kit's library to zero or more at every endpoint (K-1);
  timing through every changed cell before and after; endpoints with both
  libraries; the views in `views/1p_eco/`.
* The erratum of releases 1.0 to 1.6 in the release notes and the
  integration notes (K-5); the specification and the interface description
  describe release 1.7, with consistent `HOLD` and `CODE` rules.
* One rule for every make target (V-1); the word register mutant of
  release 1.6 given a case that catches it at its load (V-2, see below).

Open: nothing on the pending lists. The figures of release 1.7 come from
run release_1_7 on commit 55d609c; later commits change documents and
reports only. Items noticed and left alone:

* Sign-off's mutant of capture port 0's word register (bit 18 inverted at
  the register's output) still survives, so 26 of 30 is again the bar
  exactly. A case of the release 1.7 bench catches the inversion at the
  register's load through bin 0 of a held spectrum, but sign-off's mutant
  also inverts the register's own hold path, so the bit toggles at every
  clk edge without a load, and in the sampling order of sign-off's
  simulation the FFT takes every word unchanged; no port shows it there
  (verification, section 11.5).
* The bench's sweeps do not clear `HOLD` between a correlator sample and a
  capture sample one clk cycle later, because the capture samples first in
  both sweeps; only the case a tap interval apart catches a capture that
  ignores the correlator's stop (verification, section 11.6).
* The copy's synthesis has 304 more cells than release 1.6's (32,745); it is
  sign-off's reference for the equivalence checks and places no cell.
* With the kit's cell library the 143.22 MHz grade still misses hold by up
  to 0.006 ns on 18 AXI inputs in shift mode at the fast corner, which is
  outside this release (integration notes, section 15).

## Release 1.6

Release 1.6 adds a derivative of the 117.6 MHz function with single-port
capture banks (level `manakin_sqm_1p`), a cost-down version for a smaller
1.5:1 slot. The two capture banks are single-port 512x32 SRAMs in place of
the two-port ones, 141,860 um2 less, and the core of 2,030.40 x 1,349.46 um
is sized for 52% starting utilization (die 2,810,798 um2, limit 2,840,000,
9.1% less than release 1.3's). Function, register map, ID (0x53514D02) and
interface are release 1.3's, port for port on the same edges. Each capture
bank sits behind a port unit that reads at the clk edge between two
clk_div2 edges and holds its word across the next shared edge, so the
netlists and silicon take the same word (specification, section 13;
integration notes, section 16). The RTL change is a patch of the
derivative's own copy (`1p/series`), with its own synthesis, flow settings
(`flow/config_1p.mk`), views (`views/1p/`) and sign-off configuration
(`signoff/manakin_sqm_1p.toml`). Releases 1.2 to 1.5 stay frozen and are
rebuilt and signed off from the same checkout. `make signoff` signs off all
five configurations, and `SIGNOFF_VARIANTS=1p` one alone.

All five configurations were signed off from one clean checkout of commit
fed3532 with an empty build folder by one `make signoff` (run record
`runs/release_1_6.rst`, 175 minutes): release 1.2 rebuilt byte for byte (DEF
sha256 9cf89d34486c), SIGNOFF PASS with 31 checks; the release 1.3 ECO
rebuilt byte for byte (2dd2215f4676), SIGNOFF PASS with 32; the 143.22 MHz
grade rebuilt byte for byte (224192ae15d6), SIGNOFF PASS with 31; the
compact derivative rebuilt byte for byte (4b098c8538b2), SIGNOFF PASS with
31; the single-port derivative (cdc730118920), SIGNOFF PASS with 31, every
goal met. Every project check of the five configurations passed, all in one
run of one commit. `signoff run signoff/manakin_sqm_1p.toml --release` on
the same build, with its own output folder, ends in SIGNOFF PASS with 32 checks (record 17 of 17 compared).

![Routed layout of the single-port derivative](doc/figures/routed_1p.png)

The derivative beside release 1.3; the release 1.3 figures are those of run
release_1_3 (commit 2f9a669), the derivative's those of run release_1_6
(commit fed3532) unless the row names another run.

| Target | Release 1.3 (117.6 MHz) | Single-port derivative (release 1.6) | Source |
|---|---|---|---|
| Capture banks | two-port 512x32, 685.49 x 219.77 um | single-port 512x32, 416.64 x 191.34 um | specification 13.1 |
| Outline | 2,128.32 x 1,417.50 um core (1.501:1), die 3,091,204 um2 | 2,030.40 x 1,349.46 um core (1.505:1), die 2,810,798 um2 (limit 2,840,000) | sign-off size, floorplan check |
| Starting utilization | 51.9% (52.0 +- 0.5) | 52.03% (52.0 +- 0.5), start area 1,425,573 um2, rows 39.1% filled at the start | floorplan check, CI and sign-off |
| Cells added by the change, budget about 250 | -- | 236 at synthesis | run p1_synth_1 |
| Pin windows, at least 200 um | west 934.7, north 598.1, south 240.2 um | west 925.3, north 769.0, south 411.0 um | floorplan check |
| Setup slack, slow corner, 5% OCV | +1.308 ns | +0.781 ns (clk, correlator accumulate loop) | sign-off slack |
| Hold slack, every mode and corner | +0.048 ns | +0.025 ns (shift mode, fast corner) | sign-off slack |
| Capture read, bank to word register | -- | +0.890 ns at one clk period, no exception | sign-off slack |
| Sample tap input, 3.8 ns after clk | met | +3.374 ns | `make 1p-endpoints` |
| Alarm output, 4.3 ns before clk | met | +3.435 ns | `make 1p-endpoints` |
| AXI input / output, 8.0 / 8.5 ns, aclk | met | +6.201 / +6.710 ns | `make 1p-endpoints` |
| Insertion clk, limit 2.7 ns | 2.59 ns | 2.580 ns | `make clock-table` |
| Insertion clk_div2, clk_div4, limit 3.2 ns | 2.51, 2.52 ns | 2.645, 2.597 ns | `make clock-table` |
| Skew within a domain, limit 0.6 ns | 0.53 ns | 0.440 ns (clk) | `make clock-table` |
| Skew on every crossing, limit 0.6 ns | 0.35 ns | 0.489 ns (clk_div2 to clk, the FFT's request into the banks); the word into the FFT -0.417 ns | `make clock-table` |
| Clock slew, 3% of the mode's shortest period | 0.151 ns func, 0.922 ns shift | 0.154 ns func (limit 0.255), 0.727 ns shift (limit 1.2) | `make clock-slew` |
| Tree levels, estimate against extraction | not measured | one level over 15% (a Metal5 trunk of clk_div2, +17.3% in worst slew), named with its cause; arrivals within 1.8% | `make 1p-tree-levels` |
| Power on the workload run, typical corner, goal 29.0 mW | 27.09 mW | 26.74 mW | sign-off power and goals |
| Placed standard cells, goal 40,000 | 39,721 | 39,423 | sign-off placement and goals |
| Decoupling | 1 nF | 977.1 pF of a 1 nF target | layout log, specification 13.6 |
| Static IR drop per rail, limit 3% | 0.05% | 0.07% | sign-off ir |
| Mutants caught, bars 85% and 70% | 27 of 30, 19 of 20 | 26 of 30, 19 of 20 | sign-off mutants |
| Snapshot, limit 5,120 clk_div2 cycles | 4,657 | 4,657 | testbench |
| Alarm latency, limit 600 clk_div4 cycles | 271 | 271 | testbench |
| Scan chains | 4 of 888 and 4 of 887 flops | 7 of 896 and 1 of 895 flops | `make scan-shift` |
| Port registers at their pins, 60 um | met | met, placed and final | floorplan checks |
| DRC and LVS | clean | clean | sign-off drc, lvs |
| Metal density, no fill | below the kit's minimums | below the kit's minimums (Metal2 13.6%) | `make handoff-density`, run p1_density_1 |
| Clock table | `runs/reports/clock_table_eco.rst` | `runs/reports/clock_table_1p.rst`, first tree `runs/reports/clock_table_1p_first_tree.rst` | `make clock-table`, `make 1p-first-tree` |

The derivative's layout holds 39,423 standard cells: 32,173 of synthesized
logic, 1,401 of the clock trees, 737 hold, 1,404 slew and load and 1,588
fanout buffers, 1,946 in the scan enable and reset trees, 159 port buffers
and 15 of scan (`make cell-breakdown VARIANT=1p`). Its 26.74 mW are
16.46 mW in the flops, 6.42 mW in the clock trees, 1.89 mW in logic and
1.36 mW in the SRAMs (`make power-groups VARIANT=1p`,
`runs/reports/power_groups_1p.txt`). Each single-port capture bank draws
0.014 mW on the workload, as the two-port bank did in release 1.3, and each
port unit with its word register 0.16 mW. The estimated and extracted tree
levels agree within 1.8% in arrival at every level, and within 15% in slew
at every level but one, a Metal5 trunk of clk_div2 that extracts to
0.090 fF/um against the estimate's 0.109 (`runs/reports/tree_levels_1p.rst`).

Closed at release 1.6:

* The derivative's locked limits (`signoff/manakin_sqm_1p.limits.toml`) and
  its sign-off configuration, which keeps release 1.3's ports and has the
  goals of releases 1.2, 1.3 and 1.5.
* The capture port (review M-1): the read only at the mid edge, the word
  registered at the next mid edge and held across the shared edge, write
  priority, the conflict assertion seen to fail on a forced conflict, the
  sampling order test extended to the port in both orders with a faulty
  port that must fail, and a directed test of the mode changes that the
  locked runs leave out. The cell budget (M-2) and the start area (M-3).
* The outline, the release macro rows with the word registers at the banks'
  pins, the grid on the new outline, 1 nF of decoupling derived for the
  derivative's rows, the trees estimated from the distances to the roots,
  the first tree at both corners, and a later clock at the capture banks
  that took the request crossing from 0.601 to 0.489 ns.
* The endpoint script in sign-off's timer, equal to sign-off's slacks (T-6),
  and the tree level report with the net, load, layers and cause of every
  level over 15% and an estimate priced as sign-off extracts (T-7).
* The derivative's project checks in `make signoff` and its function checks,
  port tests and flow through global placement in CI.

Open: nothing on the pending lists. The figures of release 1.6 come from
run release_1_6 on commit fed3532, apart from the metal density (run
p1_density_1, same layout digest) and the first synthesis and placements
(runs p1_synth_1 to p1_final_2 in the run record). Later commits changed
documents and the order of CI's steps only, no input of a layout. One test
is a listed miss, and other items were noticed and left alone:

* Clearing `HOLD` while `ENABLE` is set, once both paths have sampled it,
  leaves `BUSY` at 1 and `HELD` at 0 until `ENABLE` is cleared, against
  the specification (section 2.2). Release 1.3's RTL behaves the same, and
  the interface description both bars a change of `HOLD` while enabled and
  allows one. `make 1p-port-modes-holdclear` fails and stays outside CI and
  sign-off until the documents or the RTL are decided (verification,
  section 10.3).
* A new mutant survivor, bit 18 of capture port 0's word register inverted,
  passes the locked bench, whose spectrum checks allow it, and 26 of 30 is
  the bar exactly. `make 1p-port-word-fails` shows that the port's order
  test catches its effect.
* With the kit's cell library (revision 0.1.4, which the flow reads) the
  derivative misses hold by up to 0.001 ns at three AXI registers behind
  input ports (`u_axi.w_data[25]`, `u_axi.w_data[22]`,
  `u_axi.s_axi_bvalid`) in shift mode at the fast corner,
  where the flow's hold margin of -0.001 ns ends the repair, and the
  143.22 MHz grade by up to 0.006 ns on 18 AXI inputs; sign-off's library
  gives +0.025 and +0.028 ns, which are signed off (integration notes,
  section 15).
* The derivative's tightest figures are the request crossing into the
  capture banks (0.489 ns against 0.6), clk's latest sink (2.580 ns against
  2.7) and the read from a bank to its word register (+0.890 ns).
* The map of the global routes counts guides by grid cell, not the router's
  own use of each edge, so it shows where routes crowd and no overflow.
* The tree level estimate prices clock wires with values fitted to release
  1.3's extraction; it is a report and changes no layout.

## Release 1.5

Release 1.5 adds a compact derivative (level `manakin_sqm_compact`) of the
117.6 MHz function for a second payload chip, whose floorplan offers the
monitor a smaller, square slot. It is the release 1.3 function, RTL and
interface port for port on the same edges, in a square core of
1,551.84 x 1,549.80 um sized for 65% starting utilization (die
2,469,706 um2, limit 2,480,000). Its floorplan (macro placement, pins, grid
and decoupling) and its clock trees are its own (specification, section 12;
integration notes, section 14), with its own synthesis, views
(`views/compact/`) and sign-off configuration
(`signoff/manakin_sqm_compact.toml`). No RTL change was needed. Releases
1.2, 1.3 and 1.4 stay frozen and are rebuilt and signed off from the same
checkout. `make signoff` signs off all four configurations, and
`SIGNOFF_VARIANTS=compact` one alone.

All four configurations were signed off from one clean checkout of commit
cdb1bef with an empty build folder by one `make signoff` (run record
`runs/release_1_5.rst`): release 1.2 rebuilt byte for byte (DEF sha256 9cf89d34486c), SIGNOFF PASS
with 31 checks; the release 1.3 ECO rebuilt byte for byte (2dd2215f4676),
SIGNOFF PASS with 32; the 143.22 MHz grade rebuilt byte for byte
(224192ae15d6), SIGNOFF PASS with 31; the compact derivative
(4b098c8538b2), SIGNOFF PASS with 31, every goal met. Every project check
of the four configurations passed, all in one run of one commit.
`signoff run signoff/manakin_sqm_compact.toml --release` on the same build,
with its own output folder, ends in SIGNOFF PASS with 32 checks (record 17
of 17 compared).

![Routed layout of the compact derivative](doc/figures/routed_compact.png)

The derivative beside release 1.3; the release 1.3 figures are those of run
release_1_3 (commit 2f9a669), the derivative's those of run release_1_5
(commit cdb1bef) unless the row names another run.

| Target | Release 1.3 (117.6 MHz) | Compact derivative (release 1.5) | Source |
|---|---|---|---|
| Outline | 2,128.32 x 1,417.50 um core (1.501:1), die 3,091,204 um2 | 1,551.84 x 1,549.80 um core (1.001:1), die 2,469,706 um2 (limit 2,480,000) | sign-off size, floorplan check |
| Starting utilization | 51.9% (52.0 +- 0.5) | 64.99% (65.0 +- 0.5), rows 53.1% filled at the start, 57.7% at the end | floorplan check, CI and sign-off |
| Pin windows, at least 200 um | west 934.7, north 598.1, south 240.2 um | west 1,067.0, north 846.4, south 389.4 um | floorplan check |
| Setup slack, slow corner, 5% OCV | +1.308 ns | +1.003 ns | sign-off slack |
| Hold slack, every mode and corner | +0.048 ns | +0.045 ns (shift mode, fast corner) | sign-off slack |
| Sample tap input, 3.8 ns after clk | met | +3.147 ns (run release_1_6, sign-off's timer) | `make compact-endpoints` |
| Alarm output, 4.3 ns before clk | met | +3.148 ns (run release_1_6, sign-off's timer) | `make compact-endpoints` |
| AXI input / output, 8.0 / 8.5 ns, aclk | met | +6.374 / +6.096 ns (run release_1_6, sign-off's timer) | `make compact-endpoints` |
| Insertion clk, limit 2.7 ns | 2.59 ns | 2.574 ns | `make clock-table` |
| Insertion clk_div2, clk_div4, limit 3.2 ns | 2.51, 2.52 ns | 2.551, 2.494 ns | `make clock-table` |
| Skew within a domain, limit 0.6 ns | 0.53 ns | 0.513 ns (clk) | `make clock-table` |
| Skew on every crossing, limit 0.6 ns | 0.35 ns | 0.345 ns (clk_div4 to clk) | `make clock-table` |
| Clock slew, 3% of the mode's shortest period | 0.151 ns func, 0.922 ns shift | 0.154 ns func (limit 0.255), 0.732 ns shift (limit 1.2) | `make clock-slew` |
| Tree levels, estimate against extraction | not measured | arrivals within 2.0%, slews within 15% but five levels (up to 19.1%), see below | `make tree-levels` |
| Power on the workload run, typical corner, goal 29.0 mW | 27.09 mW | 26.91 mW | sign-off power and goals |
| Placed standard cells, goal 40,000 | 39,721 | 39,567 | sign-off placement and goals |
| Decoupling | 1 nF | 480.4 pF of a 0.5 nF target | layout log, specification 12.4 |
| Static IR drop per rail, limit 3% | 0.05% | 0.14% | sign-off ir |
| Mutants caught, bars 85% and 70% | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | sign-off mutants |
| Snapshot, limit 5,120 clk_div2 cycles | 4,657 | 4,657 | testbench |
| Alarm latency, limit 600 clk_div4 cycles | 271 | 271 | testbench |
| Scan chains | 4 of 888 and 4 of 887 flops | 4 of 888 and 4 of 887 flops | `make scan-shift` |
| Port registers at their pins, 60 um | met | met, placed and final | floorplan checks |
| DRC and LVS | clean | clean | sign-off drc, lvs |
| Metal density, no fill | below the kit's minimums | below the kit's minimums (Metal2 18.2%) | `make handoff-density`, run compact_1 |
| Clock table | `runs/reports/clock_table_eco.rst` | `runs/reports/clock_table_compact.rst`, first tree `runs/reports/clock_table_compact_first_tree.rst` | `make clock-table`, `make compact-first-tree` |

The derivative's layout holds 39,567 standard cells: 32,233 of synthesized
logic, 1,342 of the clock trees, 723 hold, 1,592 slew and load and 1,563
fanout buffers, 1,935 in the scan enable and reset trees, 159 port buffers,
15 of scan and 5 antenna diodes (`make cell-breakdown VARIANT=compact`). Its
26.91 mW are 16.13 mW in the flops, 6.84 mW in the clock trees, 1.96 mW in
logic and 1.36 mW in the SRAMs (`make power-groups VARIANT=compact`). The
estimated and extracted tree levels agree within 2% in arrival at every
level, and within 15% in slew at every level of clk and aclk; five levels
of the divided trees differ by 15.5% to 19.1% in their worst slew
(`runs/reports/tree_levels_compact.rst`). The tree builder's aim of 75 ps
binds only at the register clock pins, so the trunks' 0.15 to 0.16 ns were
built in, not lost by routing (review T-3).

Closed at release 1.5:

* The derivative's locked limits (`signoff/manakin_sqm_compact.limits.toml`)
  and its sign-off configuration, which keeps release 1.3's ports and has
  the goals of releases 1.2 and 1.3.
* Its copy of the release 1.3 sources and synthesis at 8.5 ns, the square
  core (`flow/config_compact.mk`), the macro placement
  (`flow/compact/macros.tcl`), refined from the plan's arrangement after
  its global route overflowed by 145 tracks (run record
  `runs/release_1_5_compact.rst`), the grid on the new outline, 0.5 nF of
  decoupling derived again, trees built for the derivative to the same
  window, and its views.
* The floorplan check with the derivative's targets, pin windows of every
  side (C-1) and the pin strips (C-2), each with a failing case; the first
  tree at both corners before routing and the trees estimated from the
  distances to the roots (C-3); the estimated and extracted slew and arrival
  of every tree level (T-3); the library revision of every view and figure
  and the worst slack of every configuration with both libraries (T-4); the
  grade's closure table with each class's figures (T-5).
* The derivative's project checks in `make signoff`: clock table at both
  corners, clock slew, scan shift through every chain, reset X check on the
  final netlist, floorplan check with the starting utilization, final
  floorplan check, hand-off check, TopMetal2 check, every endpoint with the
  port paths, and the tree levels; its flow through global placement in CI.

Open: nothing on the pending lists. The figures of release 1.5 come from
run release_1_5 on commit cdb1bef, apart from the metal density (run
compact_1, same layout digest) and the global route of the plan's first
macro arrangement (run compact_place_1), whose placement script was replaced
before it was committed; the run record gives its coordinates and picture.
Two later commits changed checks only, no input of a layout: the tree level
report names its generator (written again by run tree_levels_2 on the same
layout and parasitics, same figures), and the derivative's floorplan
failing case also adds a plain flop and signal layers out of range
(commit 0688ae2, passed in CI). Noticed and left alone:

* Five levels of the divided trees differ by 15.5% to 19.1% between the
  estimated and the extracted worst slew, beyond the review's "about 15%";
  arrivals agree within 2% at every level, and the clock slew and insertion
  are judged on the extraction and pass.
* The tree builder's aim of 75 ps binds only at the register clock pins, so
  the trunks into the leaf buffers reach 0.15 to 0.16 ns on every layout,
  within the clock slew limit of 0.255 ns.
* clk's latest sink is 2.574 ns from the pin at the slow corner, 0.126 ns
  under the limit of 2.7 ns, the tightest clock figure of the derivative.
* With the kit's cell library (revision 0.1.4, which the flow reads) the
  derivative's setup slack is +0.597 ns and its hold slack +0.017 ns,
  against sign-off's +1.003 and +0.045 ns with the platform's copy
  (integration notes, section 15). The endpoint script and sign-off differ
  by up to 0.022 ns with the same library; the reason was not looked into.
* The layout holds 480.4 pF of the 0.5 nF target, since decoupling keeps
  20 um clear of the port registers.
* The least pin window of 200 um is a project rule (about ten times the
  scan pins' span), not a figure measured from a failing layout.
* The derivative's copy names `flow/config_compact.mk` in its
  `design.json`, where the grade's copy kept `flow/config.mk` though its
  flow reads `flow/config_143.mk`.

## Release 1.4

Release 1.4 adds the 143.22 MHz speed grade (14 x 10.23 MHz, level
`manakin_sqm_143`) of the release 1.3 function, for the same slot: the
outline, pins and pin order of release 1.3, every port budget in
nanoseconds as before. The grade has its own synthesis at its periods, its
own layout and views (`views/143/`) and its own sign-off configuration
(`signoff/manakin_sqm_143.toml`). Its RTL is release 1.3's: the only class
that failed when the release 1.3 layout was timed at the grade's periods,
the correlator's accumulate loop (7 endpoints, -0.102 ns), met with
synthesis at the grade's periods, so no RTL change was made (run records
`runs/release_1_4_baseline.rst` and `runs/release_1_4_grade.rst`). Releases
1.2 and 1.3 stay frozen and are rebuilt and signed off from the same
checkout. `make signoff` signs off all three configurations.

All three configurations were signed off from one clean checkout of commit
368936c with an empty build folder by one `make signoff` (run record
`runs/release_1_4.rst`): release 1.2 rebuilt byte for byte (DEF sha256
9cf89d34486c), SIGNOFF PASS with 31 checks; the release 1.3 ECO rebuilt byte
for byte (2dd2215f4676), SIGNOFF PASS with 32; the 143.22 MHz grade
(224192ae15d6), SIGNOFF PASS with 31, every goal met. Every project check
passed but one: the grade's floorplan check stopped at a DEF that only CI
had written; commit cfae40e makes the target build it, and the check then
passed on the same build folder (run record, section 2).
`signoff run signoff/manakin_sqm_143.toml --release` on the same build, with
its own output folder, ends in SIGNOFF PASS with 32 checks (record 17 of 17
compared).

![Routed layout of the 143.22 MHz grade](doc/figures/routed_143.png)

The two grades side by side; the 117.6 MHz figures are those of run
release_1_3 (commit 2f9a669), the 143.22 MHz figures those of run
release_1_4 (commit 368936c).

| Target | 117.6 MHz grade (release 1.3) | 143.22 MHz grade (release 1.4) | Source |
|---|---|---|---|
| Clock periods, clk / clk_div2, aclk / clk_div4 | 8.500 / 17.000 / 34.000 ns | 6.982 / 13.964 / 27.928 ns | locked limits |
| Setup slack, slow corner, 5% OCV | +1.308 ns | +0.638 ns (clk, accumulate loop) | sign-off slack |
| Hold slack, every mode and corner | +0.048 ns | +0.028 ns (shift mode, fast corner) | sign-off slack |
| Alarm output, 4.3 ns before clk | met | +1.677 ns (slow, sign-off's library) | sign-off slack, `make grade-endpoints` |
| Sample tap input, 3.8 ns after clk | met | +1.878 ns | sign-off slack, `make grade-endpoints` |
| AXI input / output, 8.0 / 8.5 ns, aclk | met | +3.414 / +3.775 ns | sign-off slack, `make grade-endpoints` |
| Insertion clk, limit 2.7 ns | 2.59 ns | 2.617 ns | `make clock-table` |
| Insertion clk_div2, clk_div4, limit 3.2 ns | 2.51, 2.52 ns | 2.686, 2.567 ns | `make clock-table` |
| Skew within a domain, limit 0.6 ns | 0.53 ns | 0.511 ns (clk) | `make clock-table` |
| Skew on every crossing, limit 0.6 ns | 0.35 ns | 0.450 ns (clk_div2 to clk) | `make clock-table` |
| Clock slew, 3% of the mode's shortest period | 0.151 ns func, 0.922 ns shift, measured once on this layout (grade run record, section 5) | 0.151 ns func (limit 0.209), 0.784 ns shift (limit 1.2) | `make clock-slew` |
| Outline and pins | die 3,091,204 um2, 1.50:1 | the same, frozen to release 1.3's | sign-off frozen and goals |
| Starting utilization, 52.0 +- 0.5% | 51.9% | 51.89% | floorplan check, CI |
| Synthesized cells and area | 32,205 cells (release 1.3 RTL) | 32,378 cells, +2,613 um2 | synthesis, run grade_synth1 |
| Power on the workload run, typical corner | 27.09 mW (goal 29.0) | 32.93 mW (goal 35.3) | sign-off power and goals |
| Placed standard cells | 39,721 (goal 40,000) | 39,695 (goal 42,000) | sign-off placement and goals |
| Static IR drop per rail, limit 3% | 0.05% | 0.15% | sign-off ir |
| Mutants caught, bars 85% and 70% | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | sign-off mutants |
| Snapshot, limit 5,120 clk_div2 cycles | 4,657 | 4,657 (71.5 us budget at this grade) | testbench |
| Alarm latency, limit 600 clk_div4 cycles | 271 | 271 (16.8 us budget) | testbench |
| Scan chains | 4 of 888 and 4 of 887 flops | 4 of 888 and 4 of 887 flops | `make scan-shift` |
| DRC and LVS | clean | clean | sign-off drc, lvs |
| Metal density, no fill | below the kit's minimums | below the kit's minimums | `make handoff-density`, integration notes section 9 |
| Clock table | `runs/reports/clock_table_eco.rst` | `runs/reports/clock_table_143.rst` | `make clock-table` |

The grade's layout holds 39,695 standard cells: 32,421 of synthesized
logic, 1,452 of the clock trees, 717 hold, 1,417 slew and load and 1,578
fanout buffers, 1,935 in the scan enable and reset trees, 159 port buffers,
15 of scan and one antenna diode (`make cell-breakdown VARIANT=143`). Its
32.93 mW are 19.67 mW in the flops, 8.45 mW in the clock trees, 2.35 mW in
logic and 1.66 mW in the SRAMs (`make power-groups VARIANT=143`), the
release 1.3 figures scaled by the clock ratio within 0.2%.

Closed at release 1.4:

* The grade's locked limits (`signoff/manakin_sqm_143.limits.toml`) and its
  constraints (`constraints/func_143.sdc`, setup uncertainty written as 3%
  of each period, review G-2).
* The release 1.3 layout timed at the grade's periods, every failing
  endpoint listed by unit and clock group before synthesis or RTL was
  touched (`make grade-baseline`).
* Synthesis at the grade's periods against the area budget (G-1), the
  layout with the release flow in release 1.3's slot (`flow/slot_pins.tcl`
  fixes the pins from release 1.3's LEF), the final ECO stage for hold in
  shift mode, and the grade's views.
* The grade's sign-off configuration with the frozen slot (ports, pins, pin
  order, outline) and its goals; its project checks in `make signoff`:
  clock table at both corners, clock slew, scan shift through every chain,
  reset X check on the final netlist, floorplan check with the starting
  utilization, hand-off check, TopMetal2 check and every endpoint with the
  port paths; and the grade's flow through global placement in CI.
* The specification (section 11) and the integration notes (section 13)
  give the grade's clocks, budgets from the reference arrivals (G-3), the
  correlation shape and bins that scale with the sample rate, and masks
  loaded for each grade (G-4). The review table holds G-1 to G-4, T-1 and
  T-2; the ECO picture stands after the status list (T-1), and density is
  measured on every released layout (T-2).

Open: nothing on the pending lists. The figures of release 1.4 come from
run release_1_4 on commit 368936c, apart from the grade's floorplan check
(commit cfae40e, same build). Noticed and left alone:

* The layout flow, synthesis and the project's timing scripts read the kit's
  own cell library (revision 0.1.4); sign-off reads the flow platform's copy
  (revision 0.1.3), which is faster on long paths: the grade's clk slack is
  +0.34 ns with the first and +0.64 ns with the second. The flow was left
  on the kit's library, the more pessimistic of the two.
* The trees are built for 75 ps of slew with the layout tool's estimates,
  but the trunk nets into the leaf buffers reach 151 ps once extracted, on
  both grades; in shift mode scan_clk reaches the clock muxes with up to
  0.78 ns (grade) and 0.92 ns (release 1.3). All are within the clock slew
  limit; the limit was first stated in this release.
* The grade's pins are fixed (FIXED in the DEF), release 1.3's placed; the
  frozen slot check compares their shapes and order, which are equal.
* The grade's aclk tree reaches its registers about 0.13 ns later than
  release 1.3's at the slow corner, so the top balances aclk to the views of
  the grade that it builds.
* The final ECO stage times both corners in one session, so a divided
  clock's fast-corner hold can be repaired against mixed latencies; sign-off
  times one corner a session and passes.

## Release 1.3

Release 1.3 adds two registers to the alarm, ALARM_MASK and ALARM_LOG
(ID version 2), as an ECO on the routed release 1.2 layout: 4 flops and 31
gates in, one gate out, no cell moved and only the 74 changed nets routed
again. Both configurations are signed off from a clean checkout of commit
2f9a669 with an empty build folder by one `make signoff` (run record
`runs/release_1_3.rst`): the frozen release 1.2 design, rebuilt byte for
byte (DEF sha256 9cf89d34486c), and the ECO (DEF sha256 2dd2215f4676).
Both whole sign-offs end in SIGNOFF PASS, with 31 and 32 checks passed and
empty pending lists (the record check is not compared in the run that
writes the record), and `signoff run --release` on the ECO's build ends in
SIGNOFF PASS with 33. The figures below are those of the ECO's run, beside
release 1.2's where they differ. The release notes, with the commit of each
release, are in `doc/release_notes.rst`.

### Targets and results of release 1.3

The table gives each target of the specification against the figure of the
release run's whole sign-off or of the project's own check named in the last
column.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock period, clk | 8.500 ns | 8.500 ns, setup slack +1.308 ns (release 1.2: +1.306) | sign-off slack, slow corner, 5% OCV |
| Hold, every mode and corner | 0 ns, 50 ps uncertainty | +0.048 ns (shift mode, fast corner), as release 1.2 | sign-off slack |
| Insertion delay clk, at every flop and macro | 2.7 ns | 2.59 ns, as release 1.2 | `make clock-table`, slow, derated |
| Insertion delay clk_div2, clk_div4 | 3.2 ns | 2.51 ns, 2.52 ns | `make clock-table` |
| Skew within a domain | 0.6 ns | 0.53 ns, as release 1.2 | `make clock-table` |
| Skew on every crossing | 0.6 ns | 0.35 ns | `make clock-table` |
| Sample tap input delay | 3.8 ns after clk | met | sign-off slack and sdc |
| Alarm output delay | 4.3 ns before clk | met | sign-off slack and sdc |
| AXI4-Lite input / output delay | 8.0 / 8.5 ns, aclk | met | sign-off slack and sdc |
| Outline | 1.5:1, die at most 3,100,000 um2 | core 2,128.32 x 1,417.50 um (1.50:1), die 2,148.40 x 1,438.84 um (3,091,204 um2) | sign-off placement and goals |
| Starting utilization | 52% | 51.9% after scan replacement | `scripts/check_floorplan.tcl`, CI |
| Pin sides | tap W, AXI and alarm N, scan S | as required | `scripts/check_floorplan.tcl`, CI |
| Tap and alarm registers at their pins | beside the pin | longest pin-to-register wire 43.8 um (bound 60 um) | `make check-floorplan-final` |
| Layers | Metal1 to TopMetal1, grid on Metal5 and TopMetal1 | signals on Metal2 to Metal5, no TopMetal2 shape | sign-off routing, `make check-topmetal2` |
| Static IR drop per rail | 3% | 0.05% fed from every TopMetal1 pin | sign-off ir |
| Power, goal of releases 1.2 and 1.3 | 29.0 mW on the workload run, typical corner | 27.09 mW (release 1.2: 27.06 mW) | sign-off power and goals |
| Placed standard cells, goal of releases 1.2 and 1.3 | 40,000, decap and fill not counted | 39,721 (release 1.2: 39,687) | sign-off placement and goals, `make cell-breakdown` |
| Cells of release 1.2 moved, release 1.3 goal | 0 | 0 (35 added, 1 removed, 0 resized, 74 nets routed again) | sign-off frozen and goals |
| Snapshot throughput | 5,120 clk_div2 cycles | 4,657 | testbench, goal `bench_max_snapshot_cycles` |
| Alarm latency | 600 clk_div4 cycles | 271 (largest over the runs; 268 in the workload run) | testbench, goal `bench_max_alarm_latency_cycles` |
| Mutants caught | 85% over all modules, 70% in control logic | 27 of 30 (90%), 19 of 20 (95%) | sign-off mutants |
| Size | about 31,000 instances (ceiling 62,000 cells) | 32,205 synthesized (release 1.3 RTL), 39,721 placed | sign-off size and placement, `make cell-breakdown` |
| DRC and LVS | no marker | 0 markers, LVS clean | sign-off drc (main and extra rules), lvs |
| Divider phase after reset | as the generated clocks assume | passes | `make divider-phase` |
| Sampling order at shared clock edges | silicon's | passes, and fails on the clock unit of eb723e5 | `make crossing-order crossing-order-fails` |
| Scan shift through every chain | 8 chains | 4 chains of 888 and 4 of 887 flops pass | `make scan-shift` |
| No control output unknown after reset | - | passes on RTL, synthesized and final netlists | `make reset-xcheck reset-xcheck-final` |
| Clock table at both corners | - | `runs/reports/clock_table_eco.rst` (release 1.2: `runs/reports/clock_table.rst`) | `make clock-table` |

The size estimate of about 31,000 instances is that of the plan. Synthesis
of the release 1.3 RTL gives 32,205 cells at the minimum tap count
(N_TAPS = 24), and the ECO's layout holds 39,721 standard cells. The
layout was not synthesized again: it is the release 1.2 netlist with the
change list. The cells of each step are shown below (`make cell-breakdown`),
by the names that the steps give them.

| Step | Release 1.2 | Release 1.3 |
|---|---|---|
| Synthesized logic, after the flow strips synthesis buffers | 32,334 | 32,337 |
| Clock trees | 1,373 | 1,373 |
| Hold repair | 848 | 848 |
| Slew and load repair | 1,402 | 1,402 |
| Fanout repair | 1,622 | 1,622 |
| Scan enable and reset trees | 1,934 | 1,934 |
| Timing repair | 0 | 0 |
| Port buffers | 159 | 159 |
| Scan (lockup latches, output gates, enable root) | 13 | 13 |
| ECO gates | - | 31 |
| Antenna diodes | 2 | 2 |
| Total standard cells | 39,687 | 39,721 |

The four new flops count among the synthesized logic, less the gate that
the change removed. The release 1.3 layout also holds 29,146 decap cells and
73,811 fill cells, which are not counted. Sign-off's power report groups the
27.09 mW as below (`make power-groups`).

| Group | Release 1.2 | Release 1.3 |
|---|---|---|
| Flops and lockup latches | 16.12 mW (7,107) | 16.14 mW (7,111) |
| Clock tree buffers, root delay cells, clock muxes | 6.93 mW (1,382) | 6.93 mW (1,382) |
| Logic | 2.00 mW | 2.00 mW |
| SRAMs | 1.36 mW | 1.36 mW |
| Buffers and inverters | 0.55 mW | 0.55 mW |
| Clock gates | 0.09 mW (51) | 0.09 mW (51) |

### Status of release 1.3

Closed at release 1.3 is the alarm mask and log, made as an ECO on the
signed-off release 1.2 layout:

* The release 1.2 RTL, testbench, cases, model, constraints, flow scripts
  and sign-off configuration stay as they are, and `make` rebuilds their
  layout byte for byte. The change is a set of patches in `eco/`, which
  `make eco-src` applies to a copy in `build/eco/src` (RTL, model, case
  generator, cases, testbench and the reset X check's bench). The copy's
  testbench keeps twelve runs and reads the copy's cases.
* The change list `eco/change_list.tcl` edits the routed release 1.2
  database in its own instance and net names: four scan flops with the names
  that synthesis gives them, 31 gates, and the alarm's next-state gate
  removed. `eco/apply.tcl` puts the new cells where only fill and decap lay
  and no other net's Metal1 or Metal2 wire passes, hangs each new flop on a
  clk leaf with room and an arrival inside the window, adds one flop to each
  of chains 0 to 3, and routes only the 74 changed nets. The run record
  gives the leaves, the chains and the timing before and after.
* `signoff/manakin_sqm_eco.toml` includes the locked limits of level
  `manakin_sqm_eco`, judges the copy's RTL and synthesis and the ECO's
  layout, freezes the release 1.2 layout (ports, placement, pins, pin order,
  outline and clock tree) with the removed gate and the four new clock sinks
  as its exceptions, and has the goals of release 1.2 and `cells_moved` 0.
  The check counts no fill or decap, so the 70 fill and 3 decap cells that
  gave way are named in the run record.
* The review of the plan (E-1 to E-5) and the findings of the release 1.2
  review (S-1, S-2) are in the review table with their tests. The hand-off
  check holds every clock tree path table to one tolerance, with the cause of
  the writer's late fall found, and every record names the commit that its
  run started from.

The picture below shows the placed cells round the change, new gates in red
and new flops in orange (`make doc/figures/eco_area.png`, from the layout of
run release_1_3).

![Placed cells round the ECO](doc/figures/eco_area.png)

The pending lists are empty. The surviving mutants of the copy are those of
releases 1.1 and 1.2: peak_work_mag's reset, the averager's busy term, the
holding-bank gate of tap 6 with its clock inverted, and the FFT's twiddle
issue in the control draw. The copy's testbench now catches the tap job's
words one place late without the gate assertion, and a clear of ALARM_LOG
that wins over a set, under the assumption, listed in the verification
document, that a mask write and a log write land in the same clk cycle
after acceptance.

The register check of sign-off proves every register except 81 that load
from products (the FFT's butterfly product and write data, the metric
engine's mask ratios and the averager's power read), which rest on 64
random runs of 20,000 cycles (run record `runs/rtl_proof.rst`).

Density is not part of the sign-off run, and was not measured again on the
release 1.3 layout. `make handoff-density` measures it for the integration
notes: the block has no metal fill and is below the kit's minimums on every
metal layer, so the chip fills over it. The IR drop is fed from every
TopMetal1 pin of the block, so it is the block's own share only. The block
is one implementation level, so its sign-off timing is flat by
construction. Capture mode is specified and tested but not timed.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-tests, checks that the committed testbench cases
are what their generator writes, runs every testbench run in the four-state
simulator, the divider phase test, the sampling order test, the reset X
check (each also on a bad input), `signoff run --only
lock,design,bench,coverage,mutants`, and the layout through global placement
with its constraint, floorplan, equivalence and early sign-off checks. It
then does the same for the release 1.3 copy: its model tests, case check,
simulator runs and `signoff run signoff/manakin_sqm_eco.toml --only
lock,design,bench,coverage,mutants`, then the 143.22 MHz grade's
synthesis and layout through global placement with its constraint,
floorplan, equivalence and early sign-off checks (`make grade-ci`), and
the same for the compact derivative with its floorplan check's failing
case (`make compact-ci`), and last the derivative with single-port capture
banks (`make 1p-ci`): its function checks with mutants drawn from its RTL
and its capture port tests, beside its synthesis and layout through global
placement with the same checks, and beside the release 1.7 copy's model
tests, case check and `signoff run signoff/manakin_sqm_1p_eco.toml --only
lock,design,bench,coverage,mutants` (`make 1p-eco-ci`). It took 14 minutes
on a clean checkout here (15 cores), with the release run beside it.

`make signoff` signs off all six configurations, release 1.2, the
release 1.3 ECO, the 143.22 MHz grade, the compact derivative, the
single-port derivative and the release 1.7 ECO, in that order
(`SIGNOFF_VARIANTS=1p` signs off one alone). It rebuilds the release 1.2
design from a clean checkout to GDS, ECO rounds included, builds its
hand-off views, runs its whole sign-off (`signoff/manakin_sqm.toml`) and
then the project's own checks. It then builds the release 1.3 copy and its
synthesis, applies the change list to the routed release 1.2 database
(`make final VARIANT=eco`, which stops unless that layout is byte for byte
release 1.2's), builds the ECO's views and runs the whole sign-off of
`signoff/manakin_sqm_eco.toml` and its own checks, among them `make
eco-timing`, the timing before and after the change. Last it builds the
grade (`make final VARIANT=143`: the grade's copy, synthesis at its
periods, the whole flow with `flow/config_143.mk`, GDS), its views, the
whole sign-off of `signoff/manakin_sqm_143.toml` and the grade's own checks,
and then the compact derivative in the same way (`make final
VARIANT=compact` with `flow/config_compact.mk`, and
`signoff/manakin_sqm_compact.toml`), and the single-port derivative (`make
final VARIANT=1p` with its own copy and synthesis, `flow/config_1p.mk`, and
`signoff/manakin_sqm_1p.toml`). Last it builds the release 1.7 copy and its
synthesis, applies the change list to the routed release 1.6 database
(`make final VARIANT=1p_eco`, which stops unless that layout is byte for
byte release 1.6's), and runs the whole sign-off of
`signoff/manakin_sqm_1p_eco.toml` and the ECO's own checks, among them
`make 1p-eco-timing` and `make 1p-eco-endpoints`. It took 200 minutes on 15 cores
here (run release_1_7), most of it the kit's DRC. `make signoff SIGNOFF_FLAGS=--record` also writes the run's figures to
`runs/signoff.csv`, which the sign-off's record check compares, and `RUN=name`
names the run in the reports that it writes to `runs/reports`. `make
handoff` writes and checks the views for chip integration in `build/handoff`,
and `make views` copies the LEF, Liberty and SDC views into `views/`, which
sign-off compares with a fresh build. The views of release 1.3, which the
chip takes, are the ECO's: `make handoff VARIANT=eco` writes them to
`build/eco/handoff` and `make views VARIANT=eco` copies them to
`views/eco/`; those of the 143.22 MHz grade and of the two derivatives
come the same way with `VARIANT=143`, `VARIANT=compact`, `VARIANT=1p` and
`VARIANT=1p_eco`. The views committed in `views/` (release 1.2), `views/eco/`,
`views/143/`, `views/compact/`, `views/1p/` and `views/1p_eco/` are the LEF, the Liberty views and the SDC files of both modes at the slow,
typical and fast corners. The GDS, the final netlist and the SPEF of each corner are
built by `make handoff` and never committed. `doc/integration.rst` describes
them.
The clock table (`make clock-table`) reads the routed database with the
hand-off extraction of each corner. `make power-groups` groups sign-off's
power of each instance by kind of cell and unit, and `make power-estimate
STAGE=4_cts` gives the layout tool's estimate of a saved stage, to compare
layouts before routing.

The project needs the `signoff` command (version 1.6d was used), which is
the project's sign-off: only SIGNOFF PASS is signed off. The tools that
synthesize, place and route, simulate and check equivalence, their versions
and the step each runs are given in `tools/README.rst`. The layout flow is
OpenROAD-flow-scripts with the project's own hooks in `flow/`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface specification, integration notes, design review, verification |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Bit-accurate reference model in Python and its self-tests |
| `tb/`, `tests/` | Testbench, case generator and generated cases, own test benches and scripts |
| `constraints/` | SDC of the `func` and `shift` modes, and of the `func` mode at 143.22 MHz |
| `flow/` | Floorplan, macros, pins, power grid, scan, clock tree, routing and ECO scripts; the compact derivative's settings and macro placement, the single-port derivative's settings and hooks (`flow/config_compact.mk`, `flow/compact/`) |
| `scripts/` | Own checks and reports: floorplan, constraints, clock table, clock slew, tree levels, map of the global routes, TopMetal2, hand-off views, worst paths, cell counts, power groups |
| `eco/` | Release 1.3 patches of the copy, change list and ECO scripts; `eco/1p/`, the same for release 1.7 on the single-port derivative |
| `grade/` | Release 1.4: the 143.22 MHz grade's make include, copy patches and endpoint timing scripts |
| `compact/` | Release 1.5: the compact derivative's make include and copy patches |
| `1p/` | Release 1.6: the single-port derivative's make include, copy patches and capture port test targets |
| `signoff/` | Sign-off configurations of release 1.2, of the ECO, of the 143.22 MHz grade, of the compact derivative and of the single-port derivative, locked limits, pending list |
| `runs/` | Table of runs and the record of each run that decided something |
| `tools/` | Tool include, synthesis script and tool notes |
| `views/` | Hand-off LEF, Liberty and SDC views of release 1.2 (`views/`), 1.3 (`views/eco/`), the 143.22 MHz grade (`views/143/`), the compact derivative (`views/compact/`) and the single-port derivative (`views/1p/`), written by `make handoff` |
