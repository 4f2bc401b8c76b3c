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

Release 1.2, signed off. It lowers the power from 33.65 to 27.06 mW and the
placed standard cells from 43,566 to 39,687 on the outline, limits and
testbench of release 1.1. Every figure below comes from the release run,
`make signoff` on a clean checkout of commit 2e6de80 with an empty build
folder (run record `runs/release_1_2.rst`), apart from the starting
utilization, which the CI layout of the same commit gives. The whole
sign-off ends in SIGNOFF PASS, with 31 checks passed and an empty pending
list (the record check is not compared in the run that writes the record),
and `signoff run --release` on the same build ends in SIGNOFF PASS with 32.
The release notes, with the commit of each release, are in
`doc/release_notes.rst`.

## Targets and results

The table gives each target of the specification against the figure of the
release run's whole sign-off or of the project's own check named in the last
column.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock period, clk | 8.500 ns | 8.500 ns, setup slack +1.306 ns | sign-off slack, slow corner, 5% OCV |
| Hold, every mode and corner | 0 ns, 50 ps uncertainty | +0.048 ns (shift mode, fast corner) | sign-off slack |
| Insertion delay clk, at every flop and macro | 2.7 ns | 2.59 ns | `make clock-table`, slow, derated |
| Insertion delay clk_div2, clk_div4 | 3.2 ns | 2.51 ns, 2.52 ns | `make clock-table` |
| Skew within a domain | 0.6 ns | 0.53 ns | `make clock-table` |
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
| Power, release 1.2 goal | 29.0 mW on the workload run, typical corner | 27.06 mW (release 1.1: 33.65 mW) | sign-off power and goals |
| Placed standard cells, release 1.2 goal | 40,000, decap and fill not counted | 39,687 (release 1.1: 43,566) | sign-off placement and goals, `make cell-breakdown` |
| Snapshot throughput | 5,120 clk_div2 cycles | 4,657 | testbench, goal `bench_max_snapshot_cycles` |
| Alarm latency | 600 clk_div4 cycles | 271 (largest over the runs; 268 in the workload run) | testbench, goal `bench_max_alarm_latency_cycles` |
| Mutants caught | 85% over all modules, 70% in control logic | 27 of 30 (90%), 19 of 20 (95%) | sign-off mutants |
| Size | about 31,000 instances (ceiling 62,000 cells) | 32,274 synthesized, 39,687 placed | sign-off size and placement, `make cell-breakdown` |
| DRC and LVS | no marker | 0 markers, LVS clean | sign-off drc (main and extra rules), lvs |
| Divider phase after reset | as the generated clocks assume | passes | `make divider-phase` |
| Sampling order at shared clock edges | silicon's | passes, and fails on the clock unit of eb723e5 | `make crossing-order crossing-order-fails` |
| Scan shift through every chain | 8 chains | 8 chains of 887 flops pass | `make scan-shift` |
| No control output unknown after reset | - | passes on RTL, synthesized and final netlists | `make reset-xcheck reset-xcheck-final` |
| Clock table at both corners | - | `runs/reports/clock_table.rst` | `make clock-table` |

The size estimate of about 31,000 instances is that of the plan. Synthesis
gives 32,274 cells at the minimum tap count (N_TAPS = 24), and the final
layout 39,687 standard cells. The difference is what the layout adds, by
the names that its steps give their cells (`make cell-breakdown`), as shown
below against release 1.1.

| Step | Release 1.1 | Release 1.2 |
|---|---|---|
| Synthesized logic, after the flow strips synthesis buffers | 33,061 | 32,334 |
| Clock trees | 1,322 | 1,373 |
| Hold repair | 3,003 | 848 |
| Slew and load repair | 3,697 | 1,402 |
| Fanout repair | 987 | 1,622 |
| Scan enable and reset trees | - | 1,934 |
| Timing repair | 1,324 | 0 |
| Port buffers | 159 | 159 |
| Scan (lockup latches, output gates, enable root) | 13 | 13 |
| Antenna diodes | 0 | 2 |
| Total standard cells | 43,566 | 39,687 |

Scan replacement swaps flops for their scan twins without adding cells. The
release 1.2 layout also holds 29,149 decap cells and 73,754 fill cells, which
are not counted. Sign-off's power report groups the 27.06 mW as below
(`make power-groups`).

| Group | Release 1.1 | Release 1.2 |
|---|---|---|
| Flops and lockup latches | 20.04 mW (7,682) | 16.12 mW (7,107) |
| Clock tree buffers, root delay cells, clock muxes | 9.47 mW (1,331) | 6.93 mW (1,382) |
| Logic | 1.93 mW | 2.00 mW |
| SRAMs | 1.36 mW | 1.36 mW |
| Buffers and inverters | 0.75 mW | 0.55 mW |
| Clock gates | 0.09 mW (48) | 0.09 mW (51) |

## Status

Closed at release 1.2 are the power and cell-count goals, with the RTL
changed for two measures only and the testbench locked:

* The correlator's per-tap addend registers gave way to one sample register
  shared by all taps, with the replica chip line one flop longer so that
  every tap inverts the same sample with the same chip as before (review
  P-1 and P-3 in `doc/design_review.rst`).
* The metric engine's CORDIC stages, bin pair and levels and tap-job word
  are clock-gated while no work is in flight. Every register that enabling
  clears stays ungated (P-2), and the specification says how a gated
  register behaves in capture mode (P-4). RTL assertions check that no
  gated register has a new value waiting behind a shut gate, and two
  deliberate faults in `tests/cases` show that they fail the bench.
* Hold repair keeps a margin only at the SRAM inputs, the scan enable and
  the resets get buffer trees of eight loads, setup repair sizes cells
  instead of rebuilding the buffer trees, and synthesis runs at high effort.
* The clk tree's leaf buffers are sized for their load, and the trees are
  built for a 75 ps slew, inside the same insertion window and skew limits
  (clock table in `runs/reports/clock_table.rst`).

The run record `runs/power_and_area.rst` gives every run that decided a
measure, the two ideas that failed (moving the divider among its sinks, and
sharing tie cells on the SRAM pins), and power by group and cells by step.

The pending list is empty. The surviving mutants are those of release 1.1:
peak_work_mag's reset, the averager's busy term, the holding-bank gate of
tap 6 with its clock inverted, and the FFT's twiddle issue in the control
draw, each with the tests tried in the verification document. A probe
showed that the locked testbench does not notice the tap job's words
arriving one place late; only the gate assertion catches that fault, and
the verification document lists it as a weakness.

The register check of sign-off proves every register except 81 that load
from products (the FFT's butterfly product and write data, the metric
engine's mask ratios and the averager's power read), which rest on 64
random runs of 20,000 cycles (run record `runs/rtl_proof.rst`).

Density is not part of the sign-off run. `make handoff-density` measures it
for the integration notes: the block has no metal fill and is below the
kit's minimums on every metal layer, so the chip fills over it. The IR drop
is fed from every TopMetal1 pin of the block, so it is the block's own share
only. The block is one implementation level, so its sign-off timing is flat
by construction. Capture mode is specified and tested but not timed.

RTL freeze was declared at commit eb723e5. Three RTL changes followed before
release 1.1, each with its reason: the divider update order (review R-1),
the descending range of the CORDIC's valid flags (review R-3, same netlist),
and the refused enabling write. Release 1.2 lifted the freeze for the shared
addend stage and the metric engine's clock gates only.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-tests, checks that the committed testbench cases
are what their generator writes, runs every testbench run in the four-state
simulator, the divider phase test, the sampling order test, the reset X
check (each also on a bad input), `signoff run --only
lock,design,bench,coverage,mutants`, and the layout through global placement
with its constraint, floorplan, equivalence and early sign-off checks. It
took 6 minutes on a clean checkout here (15 cores).

`make signoff` rebuilds the block from a clean checkout to GDS, ECO rounds
included, builds the hand-off views, runs the whole sign-off and then the
project's own checks (about 45 minutes on 15 cores, most of it the kit's
DRC). `make signoff SIGNOFF_FLAGS=--record` also writes the run's figures to
`runs/signoff.csv`, which the sign-off's record check compares, and `RUN=name`
names the run in the reports that it writes to `runs/reports`. `make
handoff` writes and checks the views for chip integration in `build/handoff`,
and `make views` copies the LEF, Liberty and SDC views into `views/`, which
sign-off compares with a fresh build. The views committed in `views/` are the
LEF, the Liberty views and the SDC files of both modes at the slow, typical
and fast corners. The GDS, the final netlist and the SPEF of each corner are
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
| `signoff/` | Sign-off configuration, locked limits, pending list |
| `runs/` | Table of runs and the record of each run that decided something |
| `tools/` | Tool include, synthesis script and tool notes |
| `views/` | Hand-off LEF, Liberty and SDC views, written by `make handoff` |
