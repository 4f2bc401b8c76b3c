# Manakin-SQM

Manakin-SQM is the signal quality monitor of a navigation-satellite payload
ASIC. It correlates the payload's own transmitted baseband against a delayed
replica of the code at 24 complex taps, transforms 512-sample snapshots into
an averaged power spectrum, and raises a registered alarm when the chip shape
or the spectrum leaves the masks that software loads over AXI4-Lite. The
block is one flat level, `manakin_sqm`, in IHP SG13G2, with eight SRAM
macros, four synchronous clocks and a scan shift mode.

Release 1.8 is one function in six levels on four layouts: the 117.6 MHz
grade (clk 8.500 ns, levels `manakin_sqm` and `manakin_sqm_eco`) and the
143.22 MHz grade (clk 6.982 ns, `manakin_sqm_143`) in the slot of releases
1.2 and 1.3, the compact derivative (`manakin_sqm_compact`) in its own square
slot, and the derivative with single-port capture banks (`manakin_sqm_1p`
and `manakin_sqm_1p_eco`) in its own 1.5:1 slot. Every level keeps its
name, its locked limits and its slot's outline, pins and pin order.

![Routed layout of the 117.6 MHz grade (release 1.8, run release_1_8)](doc/figures/routed_small.png)

## Release 1.8

Release 1.8 mends five faults of the RTL that every level shares (release
notes, section 14; integration notes, section 17 for the errata of earlier
releases):

1. An aresetn that met the aclk edge loading a request could hand the
   register file a partly cleared request (a write of `SNAPS` = 5 ran as a
   write of `CTRL` = 5), and a read answered as rst_n fell could return a
   mix of old and cleared bits. The slave's holding flops and transfer state
   now clear only from the reset registered on aclk, an empty channel's
   flops follow the bus, and the register file's answer waits one clk cycle
   and goes out as SLVERR if the core's ready flag fell in it.
2. rst_n near an aclk edge could leave a refused write to run after the
   reset and hang the slave. Only the request flag now reads the ready
   flag, and the transfer state follows the request flag.
3. A `CODE` change in the enabling write left the late taps of the first
   interval with chips of the old component. Both components now run down
   chip lines of their own.
4. At 48 taps the alarm could come 667 clk_div4 cycles after a close (bound
   600). A tap job whose add passes are done now goes ahead of a waiting
   spectrum job, which starts during the passes only in their first half;
   the worst case is 6 N_TAPS + 288 cycles, 576 at 48 taps.
5. The `HOLD` change of release 1.7 (each path stops once the other has,
   `HELD` without `HOLD`) is in every level, with `ID` 0x53514D03.

Every transfer takes one more clk cycle (capture-mode latencies of 5 and 9
scan_clk cycles). No other register, window, port, average or timing
changes. Every level is laid out afresh from its copy of the sources: the
release 1.3 and 1.7 ECOs on routed databases are not built any more, and
their change lists and scripts (`eco/`, `eco/1p/`) stay in the tree and run
at commit 099678b. The frozen release 1.2 sources still build the release
1.2 layout (`make final`, DEF sha256 9cf89d34486c), which sign-off uses as
the 117.6 MHz slot's reference.

The release was signed off in run release_1_8 on commit bf86537, one
configuration after another from the same build folder with `make signoff
RUN=release_1_8 SIGNOFF_FLAGS=--record` (run record `runs/release_1_8.rst`).
Its figures are shown below for each layout, from each configuration's
whole sign-off. Level `manakin_sqm` signed off the 117.6 MHz layout and
level `manakin_sqm_1p_eco` the single-port layout with the same figures as
`manakin_sqm_eco` and `manakin_sqm_1p` (SIGNOFF PASS with 32 checks each).
The whole run took about 4.5 hours on 15 cores, most of it the kit's DRC.

| Figure | 117.6 MHz grade | 143.22 MHz grade | Compact | Single-port |
|---|---|---|---|---|
| Levels | `manakin_sqm`, `manakin_sqm_eco` | `manakin_sqm_143` | `manakin_sqm_compact` | `manakin_sqm_1p`, `manakin_sqm_1p_eco` |
| Layout (DEF sha256) | f9f48549333a | dffe52ea3684 | f37a944206a7 | dbf9ff4f9e27 |
| Sign-off | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |
| Setup slack, slow corner | +1.330 ns | +0.697 ns | +1.544 ns | +0.921 ns |
| Hold slack, every mode and corner | +0.011 ns | +0.056 ns | +0.039 ns | +0.034 ns |
| Power on the workload run, goal 29.0 mW (35.3 mW at 143.22 MHz) | 27.48 mW | 33.77 mW | 27.00 mW | 27.69 mW |
| Placed standard cells, goal 40,000 (42,000 at 143.22 MHz) | 39,817 | 39,930 | 39,875 | 39,629 |
| Synthesized cells | 32,499 | 32,579 | 32,499 | 32,784 |
| Die area, limit | 3,091,204 um2 (3,100,000) | 3,091,204 um2 (3,100,000) | 2,469,706 um2 (2,480,000) | 2,810,798 um2 (2,840,000) |
| Mutants caught, bars 85% and 70% | 90%, 95% | 90%, 95% | 90%, 95% | 87%, 95% |
| Largest snapshot / alarm latency on the bench, limits 5,120 clk_div2 / 600 clk_div4 cycles | 4,657 / 271 | 4,657 / 271 | 4,657 / 271 | 4,657 / 271 |
| DRC and LVS | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean |

The alarm latency of the bench runs at 24 taps; the worst case of the
specification's budget at 48 taps is 579 cycles (LATENCY + 3), and the
48-tap run of `make latency-48` saw 585 from the strobe at the ports
(verification, section 12.3).

Closed at release 1.8:

* The five faults, mended in the copy of every level (`fixes/series`), each
  with a test that passes on the release 1.8 copy and fails on the release
  1.3 copy without the patches: the reset races of every edge of a transfer
  (`make reset-race`, `reset-race-prior`), the CODE cases of `review_cases`
  and the chip line fault `f18_code_at_entry` of the 117.6 MHz grade's
  configuration, the 48-tap latency run (`make latency-48`,
  `latency-48-prior`), and the `HOLD` cases and faults of release 1.7 in
  every level (verification, section 12).
* Every level laid out afresh in its own slot, every pin at the shape of the
  slot's committed abstract (the compact and single-port flows had moved
  150 and 144 of 173 pins before their pins were fixed), the 117.6 MHz
  layout compared with release 1.2's ports, pins, pin order and outline by
  sign-off.
* The specification, interface specification, integration notes and
  release notes of release 1.8, with the latency budget of 6 N_TAPS + 288
  clk_div4 cycles, the crossing flops that change only at clock edges, and
  nine points of the documents settled (when a transfer is complete, the
  exception of a transfer completed in the core, the instants at which HOLD
  and ENABLE are sampled, a snapshot dropped by ENABLE, TAP_SET after enable,
  the windows after ENABLE is cleared, the enabling write's window, the
  close of a spectrum interval seen from the ports, and twiddle tables other
  than a DFT's).

Open: nothing on the pending lists. All six configurations ended in
SIGNOFF PASS in run release_1_8, and every project check passed.

Noticed and left alone:

* `make reset-race-handshake` is a listed miss: where rst_n's fall of the
  readies meets a handshake edge, the master and the slave can disagree on
  the handshake. The interface specification asks for the readies to fall
  at once, and the testbench checks that no ready is high while rst_n is
  low, so a slave with registered readies was tried and refused; the rule
  and its workaround are in the interface specification, section 2.
* `ID` reads 0x53514D03 in release 1.7 and in release 1.8, so software
  cannot tell them apart; release 1.7 carries faults 1 to 4 (integration
  notes, section 17).
* Sign-off's mutant survivors are those of earlier releases (peak_work_mag's
  reset, the averager's busy term, the holding-bank gate of tap 6 with its
  clock inverted, the FFT's twiddle issue, and on the single-port layout
  capture port 0's word register, verification, section 11.5).
* With the kit's cell library, which the flow reads, 6 endpoints of the
  117.6 MHz layout miss hold by up to 0.018 ns in shift mode at the fast
  corner, behind the sample tap's pins (`runs/reports/endpoints_eco.rst`);
  sign-off's library meets hold there.
* Several tables of the integration notes and the specification (scan
  chains, antenna, density, clock tree paths of earlier layouts) still give
  the figures of the runs that they name, which are earlier layouts than
  release 1.8's.
* The reset race bench models one race edge per run and the assertion of a
  reset only; the 48-tap sweeps use one interval length (verification,
  section 12.5).

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-tests, checks that the committed testbench cases
are what their generator writes, runs every testbench run of the frozen
sources in the four-state simulator, the divider phase test, the sampling
order test and the reset X check (each also on a bad input), and `signoff
run --only lock,design,bench,coverage,mutants` of level `manakin_sqm`. It
then does the same for the release 1.8 copy (`make eco-ci`: model tests,
case check, simulator runs, `signoff/manakin_sqm_eco.toml` function checks)
with the 117.6 MHz grade's synthesis and layout through global placement and
its constraint, floorplan, equivalence and early sign-off checks, runs the
tests of the release 1.8 changes on the copy and on the release 1.3 copy
(`make fixes-ci`: the reset races, the listed handshake miss and the 48-tap
latency run), and then the 143.22 MHz grade (`make grade-ci`), the compact
derivative (`make compact-ci`) and the single-port derivative with the
release 1.7 level's function checks (`make 1p-ci`), each through global
placement with the same checks. It took 27 minutes on a clean checkout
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
| `fixes/` | Release 1.8: the patch series that every level's copy takes, and the make include of its tests |
| `eco/` | Release 1.3 patches of the copy and the make include of the 117.6 MHz grade; change lists and ECO scripts of releases 1.3 and 1.7 (`eco/1p/`), which run at commit 099678b |
| `grade/`, `compact/`, `1p/` | Make includes and copy patches of the 143.22 MHz grade, the compact derivative and the single-port derivative |
| `constraints/` | SDC of the `func` and `shift` modes, and of the `func` mode at 143.22 MHz |
| `flow/` | Floorplan, macros, pins, power grid, scan, clock tree, routing and repair scripts, and each layout's settings (`flow/config_*.mk`, `flow/compact/`, `flow/1p/`) |
| `scripts/` | Own checks and reports: floorplan, constraints, clock table, clock slew, tree levels, map of the global routes, TopMetal2, hand-off views, worst paths, cell counts, power groups |
| `signoff/` | Sign-off configuration and locked limits of each level, pending list |
| `runs/` | Table of runs, sign-off figures and the record of each run that decided something |
| `tools/` | Tool include, synthesis script and tool notes |
| `views/` | Hand-off LEF, Liberty and SDC views of each level |
