..
   ----------------------------------------------------------------------------
   power_and_area.rst  Runs that set the power and area measures of release 1.2
   ----------------------------------------------------------------------------

==========================================
Run record: Power and area of release 1.2
==========================================

1. Method
=========

Each run below is a copy of the project at one setting, built from
synthesis to the final layout with ``make final`` in a build folder of its
own, and judged by sign-off's own power check (``signoff run --only power``,
workload run, typical corner, extracted parasitics) and by
``make cell-breakdown``. The flow to the final layout takes about two minutes
at four to eight threads and the power check about two more, so every idea
was judged on a routed layout by sign-off's figure rather than on an
estimate. Runs side by side took four to seven threads each; the last
(``cand``) took eight, as the release run does.

The layout tool's estimate at the tree stage (``make power-estimate
STAGE=4_cts``, default activities) was read for five of the runs. It ranks
the RTL changes as sign-off does but not the tree settings, since its data
activities are the timer's defaults: base 46.4 mW, corr 41.3, gate 42.2,
all2 42.0 and cR 43.5, against sign-off's 33.65, 29.43, 31.09, 27.55 and
27.07 mW.

The run ``base`` rebuilt release 1.1 from its commit with the flow of that
time: the same layout byte for byte (DEF sha256 f88999db260e), 33.652 mW
and 43,566 cells, as the release report gave.

2. Runs
=======

Power is sign-off's ``power_mw`` and ``clock_power_mw``; cells are the placed
standard cells without decap and fill. The window is the clk and divided
trees' insertion at the tree stage, before derating, from
``flow/clock_balance.tcl`` after repair (the window of the specification is
2.20 to 2.55 ns). "1.1 flow" is the flow of release 1.1 with the pin fix.

.. table:: Runs

   ======  ==================================================  =======  =====  ======  =================  ===========================
   Run     Change against the run before it                    Power    Clock  Cells   Window (ns)        Decision
   ======  ==================================================  =======  =====  ======  =================  ===========================
   base    Release 1.1 rebuilt                                 33.652   9.556  43,566  2.23 to 2.47       Reference
   corr    Shared addend stage (RTL), 1.1 flow                 29.430   7.992  42,761  2.21 to 2.43       Kept (commit c70eb0c)
   gate    Metric-engine clock gates (RTL), 1.1 flow           31.086   8.365  43,471  2.34 to 2.56       Kept (commit f970d02)
   hold    Hold margin at the SRAM inputs only, 1.1 RTL        33.527   9.543  41,332  2.23 to 2.47       Kept
   all     corr, gate and hold together                        29.192   9.056  41,138  2.38 to 2.60       Tree worse by chance
   cts1    all, leaves sg13g2_buf_2, slew 150 ps               24.965   5.008  41,258  2.95 to 3.16       Window missed
   all2    all, trees of eight for scan enable and resets,     27.547   7.447  40,588  2.35 to 2.58       Kept
           hold repair alone where setup is met
   cA      all2, leaves buf_4, trees of buf_4 and buf_8,       26.437   6.376  40,600  2.90 to 3.05       Window missed
           slew 150 ps
   cC      all2, leaves buf_4, slew 130 ps                     25.980   5.917  40,757  2.50 to 2.71       Window missed
   cD      all2, trees of buf_4 and buf_8 only                 27.179   7.090  40,472  2.61 to 2.86       Window missed
   cE      all2, slew 120 ps                                   27.196   7.161  40,377  2.51 to 2.75       Window missed
   cF      all2, leaves buf_4                                  26.775   6.698  40,712  2.51 to 2.75       Window missed
   cH      all2, leaves buf_2, sink slew 180 ps                26.067   6.090  40,884  2.57 to 2.78       Window missed
   cI      all2, synthesis at high effort                      28.865   8.697  39,771  2.42 to 2.65       Kept (cells)
   cJ      all2, setup margin -0.2 ns                          27.554   7.447  40,622  2.35 to 2.58       No change: dropped
   cL      cI, clk leaves sized for their load                 27.063   7.023  39,593  2.41 to 2.65       Kept
   cM      all2, clk leaves sized for their load               26.837   6.809  41,060  2.35 to 2.59       Cells over
   cP      cL, divider among its sinks in the east             27.669   7.563  40,660  2.78 to 4.09       Dropped
   cQ      cP, setup repair by sizing and pin swaps            27.632   7.565  40,132  2.78 to 4.09       Sizing kept
   cR      cL and cQ's sizing, trees for a 75 ps slew          27.066   7.015  39,694  2.32 to 2.60       Kept
   cS      as cR, slew 60 ps                                   27.617   7.566  39,651  2.47 to 2.69       Window missed
   cT      as cR, the tree builder's own slew                  27.073   7.018  39,535  2.41 to 2.66       Window missed
   v1      cR, windows capped at 2.55 ns, macro ties shared    27.035   7.009  39,555  2.12 to 2.56       Ties dropped
   cand    v1 without shared ties, 20 ps ECO hold guard,       27.063   7.011  39,687  2.25 to 2.50       Released
           eight threads
   ======  ==================================================  =======  =====  ======  =================  ===========================

The power of ``cand`` is that of its first build; it was built again after
the scan enable and reset tree buffers took their supplies at once, and its
window is that of the second build. The release run gives the released
figures (Run record: Release 1.2).

3. Findings
===========

Shared addend stage. The per-tap addend registers and negate flops (600)
took 3.2 mW in release 1.1. Sharing one sample register and running the
chip line one flop longer removed them: 29.43 mW alone, with 306 fewer
synthesized cells (the adders were mapped anew, 575 flops fewer). The
correlator loop, now the broadcast sample, the inversion and the add,
missed setup at the tree stage by 82 ps on placement wires until sizing
closed it; it meets by over 1 ns at sign-off.

Clock gates. The CORDIC pipeline fell from 1.11 to 0.05 mW and the metric
engine's other flops from 1.15 to 0.96 mW. The gated branches put the
clk_div4 tree about 0.1 ns later (2.38 to 2.51 ns from the tree, against
2.27 to 2.43), which pushed every tree toward the window's end.

Hold margin. Release 1.1 repaired hold to 0.1 ns on every end, and the
repair also padded ends that met it: the ECO round inserted 2,232 of the
3,003 hold buffers, 1,371 of them for 57 ends under the margin in the
functional round. With the margin as hold uncertainty on the SRAM clock
pins and repair padding only the ends that miss, run hold kept 776, of
which 642 feed SRAM inputs.

Slew, load and timing repair. The library's fanout limit of 8 sets most
of these cells: the nets with more than eight loads need at least 4,470
buffers by count alone, 2,200 of them for the scan enable (7,719 loads)
and the resets. Repair built those trees of small buffers at about six
loads each; trees of exactly eight by place save about 450. The 1,324
timing repair cells with 1.9 ns of slack left came from the post-tree
repair, which, once any end missed, also rebuilt the placement's buffer
trees for slack in hand (1,192 removed, 1,547 inserted in all2). Repair by
sizing and pin swaps alone mended the same misses with no new cells.

Synthesis at high effort gave 710 fewer cells, and its netlist met setup by
1.0 ns after the ECO.

Clock tree. The clk tree reached its sinks 0.4 to 0.6 ns before the
divided trees and waited behind delay cells at its root. Smaller cells in
every tree (cts1, cA to cH) saved up to 4 mW but made the divided trees
later still, and each of those runs left the window (clk's insertion limit
binds at 2.55 ns before derating). Sizing only clk's ungated leaves for
their load (slew at most 130 ps) saved 1.8 mW (cI to cL) at the same
window. Trees built for a 75 ps slew brought the divided trees back to
2.32 to 2.48 ns (cR), and capping each tree's target at the window's end
kept clk in it (v1, cand). The clock table of ``cand`` passes: clk
2.063 to 2.589 ns derated against the 2.7 ns limit, skew 0.526 ns, every
crossing within 0.6 ns.

Two ideas failed. Moving the divider to the middle of the divided clocks'
sinks (cP) added a 1.7 mm buffer branch ahead of it and did not shorten the
divided trees, since their sinks reach the west too; their windows ended
past 4 ns, and the change was taken back. Sharing one tie cell among eight
macro pins (v1) removed 1,241 tie cells, but the layout tool's repair then
put a buffer behind each shared tie for every pin (RSZ-9912), so the count
did not change, and the change was taken back.
