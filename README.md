# Manakin-SQM

Manakin-SQM is the signal quality monitor of a navigation-satellite payload
ASIC. It correlates the payload's own transmitted baseband against a delayed
replica of the code at 24 complex taps, transforms 512-sample snapshots into
an averaged power spectrum, and raises a registered alarm when the chip shape
or the spectrum leaves the masks that software loads over AXI4-Lite. The
block is one flat level, `manakin_sqm`, in IHP SG13G2, with eight SRAM
macros, four synchronous clocks and a scan shift mode.

Release 1.9 is one function in six levels on four layouts: the 117.6 MHz
grade (clk 8.500 ns, levels `manakin_sqm` and `manakin_sqm_eco`) and the
143.22 MHz grade (clk 6.982 ns, `manakin_sqm_143`) in the slot of releases
1.2 and 1.3, the compact derivative (`manakin_sqm_compact`) in its own square
slot, and the derivative with single-port capture banks (`manakin_sqm_1p`
and `manakin_sqm_1p_eco`) in its own 1.5:1 slot. Every level keeps its
name, its locked limits and its slot's outline, pins and pin order.

![Routed layout of the 117.6 MHz grade (release 1.9, run release_1_9, layout f2386da56e51)](doc/figures/routed_small.png)

## Release 1.9

Release 1.9 mends one fault of the RTL that every level shares (release
notes, section 15; integration notes, section 17 for the errata of earlier
releases): the AXI readies fell at the instant rst_n fell, between two aclk
edges, so a handshake at the edge that the fall met could be taken by the
master and missed by the slave, or the reverse. The slave's ready flag is
now cleared by the aclk reset alone and falls through its two-stage
synchronizer from the core's ready flag, so the readies change only just
after aclk edges and fall at the second aclk edge after rst_n falls (the
third where rst_n falls inside the first edge's capture window). A transfer
that the slave takes in between never reaches the core and is answered
SLVERR (interface specification, section 2). rst_n may now be asserted at
any time, with any transfer on the channels. Nothing else in the function,
the register map, `ID` (0x53514D03) or the ports changes. The bench's port
monitor lets the readies stand until the slave has taken the core reset, by
its third aclk sampling point after rst_n falls.

Every level is laid out afresh from its copy of the sources, with the flow
settings of release 1.8. The release 1.3 and 1.7 ECOs on routed databases
are not built, and their change lists and scripts (`eco/`, `eco/1p/`) stay in
the tree and run at commit 099678b. The frozen release 1.2 sources still
build the release 1.2 layout (`make final`, DEF sha256 9cf89d34486c), which
sign-off uses as the 117.6 MHz slot's reference.

The release was signed off in run release_1_9, one configuration after
another from the same build folder with `make signoff RUN=release_1_9
SIGNOFF_FLAGS=--record` (run record `runs/release_1_9.rst`): the 117.6 MHz,
143.22 MHz and compact configurations on commit 870a9d9, level `manakin_sqm`
on commit 858fd1c, and the two single-port levels on commits 47f6ef6 and
251fcd8, after the hold pad that the single-port layout's first sign-off
asked for. Its
figures are shown below for each layout, from each configuration's whole
sign-off. Level `manakin_sqm` signed off the 117.6 MHz layout and level
`manakin_sqm_1p_eco` the single-port layout with the same figures as
`manakin_sqm_eco` and `manakin_sqm_1p` (SIGNOFF PASS with 32 checks each;
`manakin_sqm_1p_eco` with its own copy rebuilt and its fault patches
renewed). The sign-offs took about five hours on 15 cores in all,
the three failed attempts included, most of it the kit's DRC.

| Figure | 117.6 MHz grade | 143.22 MHz grade | Compact | Single-port |
|---|---|---|---|---|
| Levels | `manakin_sqm`, `manakin_sqm_eco` | `manakin_sqm_143` | `manakin_sqm_compact` | `manakin_sqm_1p`, `manakin_sqm_1p_eco` |
| Layout (DEF sha256) | f2386da56e51 | adf63837f917 | fd0f30a19997 | c290298f7f52 |
| Sign-off | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |
| Setup slack, slow corner | +0.942 ns | +0.690 ns | +0.955 ns | +0.849 ns |
| Hold slack, every mode and corner | +0.041 ns | +0.039 ns | +0.042 ns | +0.015 ns |
| Power on the workload run, goal 29.0 mW (35.3 mW at 143.22 MHz) | 27.59 mW | 33.96 mW | 27.37 mW | 27.66 mW |
| Placed standard cells, goal 40,000 (42,000 at 143.22 MHz) | 39,803 | 39,948 | 39,555 | 39,830 |
| Synthesized cells | 32,377 | 32,555 | 32,377 | 32,738 |
| Die area, limit | 3,091,204 um2 (3,100,000) | 3,091,204 um2 (3,100,000) | 2,469,706 um2 (2,480,000) | 2,810,798 um2 (2,840,000) |
| Mutants caught, bars 85% and 70% | 90%, 95% | 90%, 95% | 90%, 95% | 87%, 95% |
| Largest snapshot / alarm latency on the bench, limits 5,120 clk_div2 / 600 clk_div4 cycles | 4,657 / 271 | 4,657 / 271 | 4,657 / 271 | 4,657 / 271 |
| DRC and LVS | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean |

The alarm latency of the bench runs at 24 taps; the worst case of the
specification's budget at 48 taps is 579 cycles (LATENCY + 3), and the
48-tap run of `make latency-48` saw 585 from the strobe at the ports
(verification, section 12.3).

Closed at release 1.9:

* The readies that fell between aclk edges, mended in the copy of every
  level (`fixes/ready_rtl.patch`), with tests that pass on the release 1.9
  copy and fail on the release 1.8 copy (`make prior18-src`): the readies
  against aclk edges at the ports with rst_n at 36 offsets through the aclk
  period (`make ready-edge`, `ready-edge-1p`, `ready-edge-prior`: 108 cases
  each) and the handshake race, a listed miss in release 1.8, as a test
  that must pass (`make reset-race-handshake`, `reset-race-handshake-prior`)
  (verification, section 13).
* The bench's port monitor of the readies as the sign-off now holds it; the
  twelve bench runs pass on every copy.
* Every level laid out afresh in its own slot, pins unchanged, and signed
  off; the single-port layout with one hold pad on the routed database
  (`flow/hold/pads_1p.tcl`) after its first sign-off missed hold by 2.7 ps.
* `make signoff` builds level `manakin_sqm_1p_eco`'s own copy of the sources
  before its sign-off (no stage of the single-port layout builds it, and a
  stale copy was read once), and that level's three fault patches apply to
  the renewed comments.
* The interface specification (sections 2 and 5: when the readies fall,
  what a transfer taken before that gets, one outcome for a transfer that
  the core answered in the last clk cycle before rst_n, no limit on when
  rst_n may be asserted), the specification (4.2, 15), the integration notes
  (5, 17.6) and the release notes (15). The RTL comments of the slave, the
  capture, the correlator and the register file say what the code does.

Open: nothing on the pending lists. All six configurations ended in
SIGNOFF PASS in run release_1_9, and every project check passed.

Noticed and left alone:

* `ID` reads 0x53514D03 in releases 1.7, 1.8 and 1.9, so software cannot
  tell them apart; release 1.7 carries faults 1 to 4 and 6, release 1.8
  fault 6 (integration notes, section 17).
* The frozen release 1.2 sources in `rtl/` keep the ready flag of release
  1.2, as they build only the slot's reference layout; every level's copy
  takes the mend.
* Sign-off's mutant survivors are those of earlier releases (peak_work_mag's
  reset, the averager's busy term, the holding-bank gate of tap 6 with its
  clock inverted, the FFT's twiddle issue, and on the single-port layout
  capture port 0's word register, verification, section 11.5).
* With the kit's cell library, which the flow reads, the single-port
  layout misses hold at 18 endpoints by up to 0.025 ns in shift mode at the
  fast corner, behind the sample tap's pins and one AXI data input
  (`runs/reports/endpoints_1p.rst`, integration notes, section 15); sign-off's
  library meets hold there. The other three layouts meet hold with both
  libraries.
* The single-port layout's first sign-off missed hold by 2.7 ps on one scan
  input path that the layout tool's timer gives +70 ps (it puts the flop's
  gated clock 45 ps earlier than sign-off). A delay cell in front of that pin
  (`flow/hold/pads_1p.tcl`) closed it; the flow's hold rounds still time
  with the layout tool's figures, so another layout can meet the same
  difference (run record `runs/release_1_9.rst`).
* Several tables of the integration notes and the specification (scan
  chains, antenna, density, clock tree paths of earlier layouts) still give
  the figures of the runs that they name, which are earlier layouts than
  release 1.9's.
* The reset race bench models one race edge per run and the assertion of a
  reset only; the ready-edge bench runs at zero delay with one aclk phase,
  and aresetn is not swept; the 48-tap sweeps use one interval length
  (verification, sections 12.5 and 13.3).
* Two makes of different variants started at once can collide while both
  rebuild the shared copy of the sources (seen at the first start of the
  release 1.9 layouts); `make VARIANT=<v> eco-src` one variant at a time
  first avoids it.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-tests, checks that the committed testbench cases
are what their generator writes, runs every testbench run of the frozen
sources in the four-state simulator, the divider phase test, the sampling
order test and the reset X check (each also on a bad input), and `signoff
run --only lock,design,bench,coverage,mutants` of level `manakin_sqm`. It
then does the same for the release 1.9 copy (`make eco-ci`: model tests,
case check, simulator runs, `signoff/manakin_sqm_eco.toml` function checks)
with the 117.6 MHz grade's synthesis and layout through global placement and
its constraint, floorplan, equivalence and early sign-off checks, runs the
tests of the release 1.8 and 1.9 changes on the copy and on the release 1.3
and 1.8 copies (`make fixes-ci`: the reset races, the handshake race, the
48-tap latency run and the readies at aclk edges), and then the 143.22 MHz grade (`make grade-ci`), the compact
derivative (`make compact-ci`) and the single-port derivative with the
release 1.7 level's function checks (`make 1p-ci`), each through global
placement with the same checks. It took 32 minutes on a clean checkout
here (15 cores), beside a whole sign-off.

`make signoff` signs off the six configurations in the order `main eco 143
compact 1p 1p_eco` (`SIGNOFF_VARIANTS=1p` signs off one alone). For each it
builds the copy and its synthesis, the whole flow to GDS with the level's
flow settings (`flow/config_eco.mk`, `flow/config_143.mk`,
`flow/config_compact.mk`, `flow/config_1p.mk`), the frozen release 1.2
layout where the slot is compared with it, the hand-off views, the whole
sign-off of `signoff/<level>.toml` and then the project's own checks of the
configuration. `VARIANT=main` and `VARIANT=1p_eco` read the layouts of
`VARIANT=eco` and `VARIANT=1p`. `SIGNOFF_FLAGS=--record` also writes the
run's figures to `runs/signoff.csv`, which the sign-off's record check
compares, and `RUN=name` names the run in the reports that it writes to
`runs/reports`.

`make handoff VARIANT=<v>` writes and checks the views for chip integration
in the configuration's hand-off folder, and `make views VARIANT=<v>` copies
the LEF, Liberty and SDC views into the committed folder, which sign-off
compares with a fresh build: `views/` (level `manakin_sqm`), `views/eco/`,
`views/143/`, `views/compact/`, `views/1p/` and `views/1p_eco/`. Each holds
the LEF and the Liberty and SDC files of both modes at the slow, typical and
fast corners. The GDS, the final netlist and the SPEF of each corner are
built by `make handoff` and never committed. The integration notes describe
them. The clock table (`make clock-table`) reads the routed database with
the hand-off extraction of each corner. `make power-groups` groups
sign-off's power of each instance by kind of cell and unit.

The project needs the `signoff` command (version 1.6d was used), which is
the project's sign-off: only SIGNOFF PASS is signed off. The tools that
synthesize, place and route, simulate and check equivalence, their versions
and the step each runs are given in `tools/README.rst`. The layout flow is
OpenROAD-flow-scripts with the project's own hooks in `flow/`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface specification, integration notes, release notes, design review, verification |
| `rtl/`, `tb/` | Frozen release 1.2 sources: SystemVerilog, one module per file, and the testbench |
| `model/` | Bit-accurate reference model in Python and its self-tests |
| `tests/` | Case generator and generated cases, own test benches and scripts, deliberate faults (`tests/cases/`) |
| `fixes/` | Releases 1.8 and 1.9: the patch series that every level's copy takes, and the make include of its tests |
| `eco/` | Release 1.3 patches of the copy and the make include of the 117.6 MHz grade; change lists and ECO scripts of releases 1.3 and 1.7 (`eco/1p/`), which run at commit 099678b |
| `grade/`, `compact/`, `1p/` | Make includes and copy patches of the 143.22 MHz grade, the compact derivative and the single-port derivative |
| `constraints/` | SDC of the `func` and `shift` modes, and of the `func` mode at 143.22 MHz |
| `flow/` | Floorplan, macros, pins, power grid, scan, clock tree, routing and repair scripts, and each layout's settings (`flow/config_*.mk`, `flow/compact/`, `flow/1p/`) |
| `scripts/` | Own checks and reports: floorplan, constraints, clock table, clock slew, tree levels, map of the global routes, TopMetal2, hand-off views, worst paths, cell counts, power groups |
| `signoff/` | Sign-off configuration and locked limits of each level, pending list |
| `runs/` | Table of runs, sign-off figures and the record of each run that decided something |
| `tools/` | Tool include, synthesis script and tool notes |
| `views/` | Hand-off LEF, Liberty and SDC views of each level |
