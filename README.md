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

Release 1.1, signed off. Every figure below comes from the release run,
`make signoff` on a clean checkout of commit 4e0e686 with an empty build
folder (run record `runs/release_1_1.rst`), apart from the starting
utilization, which the CI layout of the same commit gives. The whole
sign-off ends in SIGNOFF PASS, with 31 checks passed and an empty pending
list, and `signoff run --release` on the same build also ends in SIGNOFF PASS.
Release 1.1 changes tests and documents only, so the layout is that of
release 1.0 (DEF sha256 f88999db260e). The release notes are in
`doc/release_notes.rst`.

## Targets and results

The table gives each target of the specification against the figure of the
release run's whole sign-off or of the project's own check named in the last
column.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock period, clk | 8.500 ns | 8.500 ns, setup slack +1.885 ns | sign-off slack, slow corner, 5% OCV |
| Hold, every mode and corner | 0 ns, 50 ps uncertainty | +0.121 ns (fast corner) | sign-off slack |
| Insertion delay clk, at every flop and macro | 2.7 ns | 2.55 ns | `make clock-table`, slow, derated |
| Insertion delay clk_div2, clk_div4 | 3.2 ns | 2.52 ns, 2.46 ns | `make clock-table` |
| Skew within a domain | 0.6 ns | 0.51 ns | `make clock-table` |
| Skew on every crossing | 0.6 ns | 0.33 ns | `make clock-table` |
| Sample tap input delay | 3.8 ns after clk | met | sign-off slack and sdc |
| Alarm output delay | 4.3 ns before clk | met | sign-off slack and sdc |
| AXI4-Lite input / output delay | 8.0 / 8.5 ns, aclk | met | sign-off slack and sdc |
| Outline | 1.5:1, die at most 3,100,000 um2 | core 2,128.32 x 1,417.50 um (1.50:1), die 2,148.40 x 1,438.84 um (3,091,204 um2) | sign-off placement and goals |
| Starting utilization | 52% | 52.1% after scan replacement | `scripts/check_floorplan.tcl`, CI |
| Pin sides | tap W, AXI and alarm N, scan S | as required | `scripts/check_floorplan.tcl`, CI |
| Tap and alarm registers at their pins | beside the pin | longest pin-to-register wire 24.3 um (bound 60 um) | `make check-floorplan-final` |
| Layers | Metal1 to TopMetal1, grid on Metal5 and TopMetal1 | signals on Metal2 to Metal5, no TopMetal2 shape | sign-off routing, `make check-topmetal2` |
| Static IR drop per rail | 3% | 0.10% fed from every TopMetal1 pin | sign-off ir |
| Power | - | 33.7 mW on the workload run, typical corner | sign-off power |
| Snapshot throughput | 5,120 clk_div2 cycles | 4,657 | testbench, goal `bench_max_snapshot_cycles` |
| Alarm latency | 600 clk_div4 cycles | 271 (largest over the runs; 268 in the workload run) | testbench, goal `bench_max_alarm_latency_cycles` |
| Mutants caught | 85% over all modules, 70% in control logic | 27 of 30 (90%), 19 of 20 (95%) | sign-off mutants |
| Size | about 31,000 instances (ceiling 62,000 cells) | 33,658 synthesized, 43,566 placed | sign-off size and placement, `make cell-breakdown` |
| DRC and LVS | no marker | 0 markers, LVS clean | sign-off drc (main and extra rules), lvs |
| Divider phase after reset | as the generated clocks assume | passes | `make divider-phase` |
| Sampling order at shared clock edges | silicon's | passes, and fails on the clock unit of eb723e5 | `make crossing-order crossing-order-fails` |
| Scan shift through every chain | 8 chains | 8 chains of 958 or 959 flops pass | `make scan-shift` |
| No control output unknown after reset | - | passes on RTL, synthesized and final netlists | `make reset-xcheck reset-xcheck-final` |
| Clock table at both corners | - | `runs/reports/clock_table.rst` | `make clock-table` |

The size estimate of about 31,000 instances is that of the plan. Synthesis
gives 33,658 cells at the minimum tap count (N_TAPS = 24), and the final
layout 43,566 standard cells. The difference is what the layout adds, by
the names that its steps give their cells (`make cell-breakdown`):

| Step | Instances |
|---|---|
| Synthesized logic, after the flow strips synthesis buffers | 33,061 |
| Clock trees | 1,322 |
| Hold repair | 3,003 |
| Slew and load repair | 3,697 |
| Fanout repair | 987 |
| Timing repair | 1,324 |
| Port buffers | 159 |
| Scan (lockup latches, output gates, enable root) | 13 |
| Total standard cells | 43,566 |

Scan replacement swaps flops for their scan twins without adding cells. The
layout also holds 29,120 decap cells and 71,937 fill cells, which are not
counted.

## Status

Closed at release 1.1 is the review of release 1.0 (M-1 to M-4, R-7 and R-8
in `doc/design_review.rst`), with tests and documents only:

* Capture mode (`scan_mode` 1, `scan_en` 0) is specified: every domain on
  the rising edge of scan_clk, entered from reset and left into reset with
  every clock stopped. The bench run `divider_phase` checks at the ports
  the ready edge and the exact latency of register and window transfers
  through both memory agents, on the RTL and on both netlists (M-1).
* The AXI response fields are specified in every cycle, and the bench
  checks them in every aclk cycle of every run, with a read of ID ahead of
  every refused read (M-2).
* The FFT's twiddle issue and the holding-bank gate survivors were followed
  by differential simulations of every run and of targeted resets, with no
  difference at any port in the specified modes (M-3, M-4). They stay
  listed in the verification document with their reasons.
* The synthesis warnings on the divider flops and the reset release are
  explained in `tools/README.rst`, and the verification document says why
  the bench passes in both sampling orders (R-7).
* The register check of sign-off proves every register of the block except
  81 that load from products (the FFT's butterfly product and write data,
  the metric engine's mask ratios and the averager's power read), which rest
  on 64 random runs of 20,000 cycles, as in the release run. On a loaded
  machine the check's first solver stage gave no result and up to 26 more
  (the correlator's add-pass word and two bits of the power read) rested on
  random cycles too (R-8, run record `runs/rtl_proof.rst`).

With the mutant score over its bars the pending list is empty. The
surviving mutants are peak_work_mag's reset, the averager's busy term, the
holding-bank gate of tap 6 with its clock inverted, and the FFT's twiddle
issue in the control draw, each with the tests tried in the verification
document.

Density is not part of the sign-off run. `make handoff-density` measures it
for the integration notes: the block has no metal fill and is below the
kit's minimums on every metal layer, so the chip fills over it. The IR drop
is fed from every TopMetal1 pin of the block, so it is the block's own share
only. The block is one implementation level, so its sign-off timing is flat
by construction. Capture mode is specified and tested but not timed.

RTL freeze was declared at commit eb723e5. Three RTL changes followed, each
with its reason: the divider update order (review R-1), the descending range
of the CORDIC's valid flags (review R-3, same netlist), and the refused
enabling write (the failing restarts of the meeting run). Release 1.1
changed no RTL.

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
project's own checks (about 42 minutes on 15 cores, most of it the kit's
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
hand-off extraction of each corner.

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
| `scripts/` | Own checks and reports: floorplan, constraints, clock table, TopMetal2, hand-off views, worst paths, cell counts |
| `signoff/` | Sign-off configuration, locked limits, pending list |
| `runs/` | Table of runs and the record of each run that decided something |
| `tools/` | Tool include, synthesis script and tool notes |
| `views/` | Hand-off LEF, Liberty and SDC views, written by `make handoff` |
