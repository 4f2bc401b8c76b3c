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

The block is not signed off. The last whole sign-off run ends in SIGNOFF OPEN
(section "Status").

## Targets and results

The table gives each target of the specification against the figure of the
last whole sign-off run (`make signoff`, run record
`runs/first_signoff.rst`) or of the project's own check named in the last
column.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock period, clk | 8.500 ns | 8.500 ns, setup slack +1.52 ns | sign-off slack, slow corner, 5% OCV |
| Hold, every mode and corner | 0 ns, 50 ps uncertainty | +0.129 ns (fast corner) | sign-off slack |
| Insertion delay clk, at every flop and macro | 2.7 ns | 2.58 ns | `make clock-table`, slow, derated |
| Insertion delay clk_div2, clk_div4 | 3.2 ns | 2.47 ns, 2.40 ns | `make clock-table` |
| Skew within a domain | 0.6 ns | 0.48 ns | `make clock-table` |
| Skew on every crossing | 0.6 ns | 0.40 ns | `make clock-table` |
| Sample tap input delay | 3.8 ns after clk | met | sign-off slack and sdc |
| Alarm output delay | 4.3 ns before clk | met | sign-off slack and sdc |
| AXI4-Lite input / output delay | 8.0 / 8.5 ns, aclk | met | sign-off slack and sdc |
| Outline | 1.5:1 | 2,128.3 x 1,417.5 um core (1.50:1) | sign-off placement |
| Starting utilization | 52% | 52.1% after scan replacement | `scripts/check_floorplan.tcl`, CI |
| Pin sides | tap W, AXI and alarm N, scan S | as required | `scripts/check_floorplan.tcl`, CI |
| Layers | Metal1 to TopMetal1, grid on Metal5 and TopMetal1 | signals on Metal2 to Metal5, no TopMetal2 shape | sign-off routing, `make check-topmetal2` |
| Static IR drop per rail | 3% | 0.07% fed from every TopMetal1 strap | sign-off ir |
| Snapshot throughput | 5,120 clk_div2 cycles | 4,657 | testbench, goal `bench_max_snapshot_cycles` |
| Alarm latency | 600 clk_div4 cycles | 272 | testbench, goal `bench_max_alarm_latency_cycles` |
| Size | about 31,000 instances (ceiling 62,000 cells) | 33,566 synthesized, 43,877 placed | sign-off size and placement |
| DRC and LVS | no marker | 0 markers, LVS clean | sign-off drc (main and extra rules), lvs |
| Divider phase after reset | as the generated clocks assume | passes | `make divider-phase` |
| Scan shift through every chain | 8 chains | 8 chains of 958 or 959 flops pass | `make scan-shift` |
| No control output unknown after reset | - | passes on RTL, synthesized and final netlists | `make reset-xcheck reset-xcheck-final` |

## Status

The first full pass has a routed database, a GDS and a whole sign-off report
in both modes (`func`, `shift`) at the slow, typical and fast corners. The
open items stand in `signoff/pending`:

* mutants: 25 of 30 caught over all modules, against 26 (18 of 20 in
  control logic, against 14). The tests tried on the five survivors caught
  none, and the listing in `signoff/pending` gives each cause.

The block is one implementation level, so its sign-off timing is flat by
construction and no separate flat timing run is needed.

DRC runs the kit's main and extra rules; the last whole run took 29 minutes
on 12 cores. Density is not part of that run. `make handoff-density` measures
it for the integration notes: the block has no metal fill and is below the
kit's minimums on every metal layer, so the chip fills it. The IR drop is fed from every TopMetal1
strap of the block, so it is the block's own share only.

RTL freeze is declared at commit eb723e5, the last change to `rtl/`, after
the reports of the first whole sign-off called for no further RTL change.
Later RTL changes need a reason from a report, a review or a failing test.

The table was filled from the run recorded in `runs/first_signoff.rst`, on
the layout of the RTL at commit eb723e5; `runs/runs.csv` lists every run
that decided something.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-tests, checks that the committed testbench cases
are what their generator writes, runs every testbench run in the four-state
simulator, the divider phase test, the reset X check (each also on a bad
input), `signoff run --only lock,design,bench,coverage,mutants`, and the
layout through global placement with its constraint, floorplan, equivalence
and early sign-off checks. It took 5 minutes on a clean checkout here (15 cores).

`make signoff` rebuilds the block from a clean checkout to GDS, ECO rounds
included, runs the whole sign-off and then the project's own checks. `make
handoff` writes and checks the views for chip integration in `build/handoff`,
and `make views` copies the LEF, Liberty and SDC views into `views/`, which
sign-off compares with a fresh build. `doc/integration.rst` describes them.
The clock table (`make clock-table`) reads the routed database with the
hand-off extraction of each corner, which gives a clk insertion 22 ps below
sign-off's own extraction at the slow corner.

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
| `scripts/` | Own checks: floorplan, constraints, clock table, TopMetal2 |
| `signoff/` | Sign-off configuration, locked limits, pending list |
| `runs/` | Table of runs and the record of each run that decided something |
| `tools/` | Tool include, synthesis script and tool notes |
| `views/` | Hand-off LEF, Liberty and SDC views, written by `make handoff` |
