# Manakin-SQM

Manakin-SQM is the signal quality monitor of a navigation-satellite payload
ASIC. It correlates the payload's own transmitted baseband against a delayed
replica of the code at 24 complex taps, transforms 512-sample snapshots into
an averaged power spectrum, and raises a registered alarm when the chip shape
or the spectrum leaves the masks that software loads over AXI4-Lite. The
block is one flat level, `manakin_sqm`, in IHP SG13G2 at 117.6 MHz
(8.500 ns), with eight SRAM macros, four synchronous clocks and a scan shift
mode.

![Routed layout](doc/figures/routed_small.png)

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

## Targets and results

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

## Status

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
lock,design,bench,coverage,mutants`. It took 7 minutes on a clean checkout
here (15 cores).

`make signoff` signs off both configurations. It rebuilds the release 1.2
design from a clean checkout to GDS, ECO rounds included, builds its
hand-off views, runs its whole sign-off (`signoff/manakin_sqm.toml`) and
then the project's own checks. It then builds the release 1.3 copy and its
synthesis, applies the change list to the routed release 1.2 database
(`make final VARIANT=eco`, which stops unless that layout is byte for byte
release 1.2's), builds the ECO's views and runs the whole sign-off of
`signoff/manakin_sqm_eco.toml` and its own checks, among them `make
eco-timing`, the timing before and after the change. It took 61 minutes on
15 cores here, most of it the kit's DRC. `make signoff-one VARIANT=eco`
signs off the ECO alone. `make signoff SIGNOFF_FLAGS=--record` also writes the run's figures to
`runs/signoff.csv`, which the sign-off's record check compares, and `RUN=name`
names the run in the reports that it writes to `runs/reports`. `make
handoff` writes and checks the views for chip integration in `build/handoff`,
and `make views` copies the LEF, Liberty and SDC views into `views/`, which
sign-off compares with a fresh build. The views of release 1.3, which the
chip takes, are the ECO's: `make handoff VARIANT=eco` writes them to
`build/eco/handoff` and `make views VARIANT=eco` copies them to
`views/eco/`. The views committed in `views/` (release 1.2) and `views/eco/`
are the LEF, the Liberty views and the SDC files of both modes at the slow,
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
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Floorplan, macros, pins, power grid, scan, clock tree, routing and ECO scripts |
| `scripts/` | Own checks and reports: floorplan, constraints, clock table, TopMetal2, hand-off views, worst paths, cell counts, power groups |
| `eco/` | Release 1.3 patches of the copy, change list and ECO scripts |
| `signoff/` | Sign-off configurations of release 1.2 and of the ECO, locked limits, pending list |
| `runs/` | Table of runs and the record of each run that decided something |
| `tools/` | Tool include, synthesis script and tool notes |
| `views/` | Hand-off LEF, Liberty and SDC views of release 1.2 (`views/`) and 1.3 (`views/eco/`), written by `make handoff` |
