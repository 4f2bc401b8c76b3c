==============================
Manakin-SQM design review
==============================

1 Findings
==========

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second time later from the same material.
Each finding below was worked as a concrete case, and the plan was corrected
before the RTL was written. The table gives the failing case, its severity,
the fix and the test or run that covers it. The phase column says whether that
coverage belongs to the trial netlist (T) or to the first full pass with
routing and sign-off (F).

.. table:: First review

   =====  ========  ==========================================================  ===========================================================  ==========================================================  =====
   Id     Severity  Failing case                                                Fix                                                          Test or run                                                 Phase
   =====  ========  ==========================================================  ===========================================================  ==========================================================  =====
   DR-1   high      rst_n alone with aclk running releases the divider on       No path joins aclk to clk_div2 or clk_div4. The AXI slave     Bench run ``divider_phase`` (releases on both parities and  T
                    either clk parity, so a path between aclk and clk_div2      talks only to the register file on clk.                      after shift mode, access in the first cycle). The CI
                    timed over 17 ns could have 8.5 ns in silicon.                                                                            floorplan check reports no aclk to divided-clock path.
   DR-2   high      An interval closes during an add pass, splitting a dump     A dump belongs to the set open at its dump cycle and its     Bench run ``dumps`` (closes across every phase of a pass,   T
                    between sets, and the metric engine reads moving taps.      pass finishes there. The tap job starts after the passes.    compared with the model). RTL assertion that no write
                                                                                                                                             reaches a set after the metric engine has taken it.
   DR-3   medium    An epoch falls just after a count dump while the only       Two holding banks. The closing dump is always on time, and   Bench run ``dumps`` (epochs 1 to 400 clk after a count      T
                    holding registers are busy, and samples are lost.           a count dump waits while both banks are busy.                dump, a 100-clk epoch period).
   DR-4   low       I at -2048 with the negating chip and no epochs overflows   The 3,072-sample count dump, with waits bounded at 3,872     Bench run ``dumps`` (I and Q at -2048 for three count       T
                    the 24-bit accumulator.                                     addends. RTL assertion on the addend count.                  periods, each average exact).
   DR-5   high      A flop at 2.6 ns reads 2.73 ns late-derated, over 2.7 ns,   Insertion and skew are judged with OCV. All four trees aim   The clock table script on the routed database at both       F
                    and a crossing reads 0.735 ns of skew.                      at 2.20 to 2.55 ns before derating.                          corners, seen to fail once on a bad input.
   DR-6   medium    A clk flop reading the divider flop as data sees about      The divider flops drive only the clock muxes and each        RTL assertion that the phase counter equals the divider,    T
                    -1.4 ns of hold slack.                                      other. A phase counter on the clk tree gives the phase.      exercised by ``divider_phase`` and the divider phase test.
   DR-7   high      Rotated east macros get Metal4 bars parallel to the Metal5  Every macro unrotated (R0 or MX), three rows.                The CI floorplan check (orientation, a via on every SRAM    T
                    straps, so four macros get no supply.                                                                                    supply pin). Sign-off macros, grid and ir.
   DR-8   medium    Periods of 8.503 ns, goals on one run only, a cell limit    Periods 8.500, 17.000, 34.000 ns, goals on the largest       ``signoff validate`` on the limits, sign-off of sdc and     T
                    read as a target.                                           figures of every run, the cell limit a ceiling.              goals, the count at first synthesis in runs/.
   DR-9   medium    Sizing from synthesized cells leaves out scan replacement   Starting utilization counts cells after scan replacement.    Utilization from the CI floorplan check on the placed       T
                    and gives 53 to 55%.                                                                                                     database after scan replacement.
   DR-10  low       A macro's pin edge faced a blank macro end or faced away    Rows rearranged so every pin edge faces its logic.           The CI floorplan check of the strip in front of each pin    T
                    from its logic.                                                                                                          edge. The congestion map at global route.
   =====  ========  ==========================================================  ===========================================================  ==========================================================  =====

.. table:: Second review

   =====  ========  ==========================================================  ===========================================================  ==========================================================  =====
   Id     Severity  Failing case                                                Fix                                                          Test or run                                                 Phase
   =====  ========  ==========================================================  ===========================================================  ==========================================================  =====
   R2-1   medium    Tap averages closed after a number of snapshots cut an      Tap intervals close at an epoch strobe after a configured    Bench run ``review_cases`` (equal shape results in every    T
                    epoch, so a clean code gives a different shape metric in    number of whole epochs, apart from the spectrum intervals.   interval of a clean periodic signal).
                    every interval.
   R2-2   medium    An asynchronous reset clears request and payload flops of   The crossing flops between aclk and clk clear synchronously  Bench run ``reset_min`` (reset asserted in every clk cycle  T
                    the aclk to clk crossing at different times, so the other   from a reset registered on their own clock.                  of a write and a read, each dropped or completed whole).
                    side can take a torn request or response.
   R2-3   high      Only the replica is delayed, so every tap lies on the late  The sample is delayed by N_TAPS/2 cycles. With sample and     Bench run ``review_cases`` (clean aligned signal peaks at   T
                    side of the peak and no symmetry metric can be formed.      chip aligned at the port, the peak is at tap N_TAPS/2.       tap N_TAPS/2, early side measured).
   R2-4   medium    rst_n can cut a clock pulse or move an address at a         SRAM contents are undefined after rst_n, and software        Bench run ``reset_core`` reloads twiddles and masks after   T
                    macro's edge and corrupt masks and twiddles.                reloads twiddles and masks before enabling.                  rst_n. The bench cannot reach the memories to scramble
                                                                                                                                             them; gate-level runs start from random memory contents.
   R2-5   medium    The closed spectrum is overwritten 4,608 clk_div2 cycles    CTRL.HOLD stops both paths at their next close and keeps     Bench run ``review_cases`` (spectrum and averages read      T
                    after a close, so a slow reader mixes two intervals.        every result until software restarts.                        twice far apart under HOLD).
   =====  ========  ==========================================================  ===========================================================  ==========================================================  =====
