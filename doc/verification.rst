=====================================
Manakin-SQM top-level verification
=====================================

1 Testbench
===========

The top-level testbench ``sqm_tb`` (``tb/sqm_tb.sv``) drives ``manakin_sqm``
only through its ports and checks every answer against values that the
reference model computed beforehand. It was written from the specification
and the interface specification, without reference to the RTL.

Each run is a script of operations in ``tests/cases/bench/NAME.hex``, chosen
by ``+test=NAME``. The bench interprets the script in order: it plays the
sample tap, issues AXI4-Lite transfers and compares their responses, drives
the resets, shift mode and capture mode, and watches the ``alarm`` port.
The sample tap plays segments of stored tables
(``tests/cases/bench/tables.hex``), so that long stimulus costs little
storage. ``tests/make_cases.py`` writes every
file in ``tests/cases/bench/`` from the model in ``model/``, and its output
is committed with it. To regenerate the cases:

.. code-block:: text

   python3 tests/make_cases.py --n-taps 24

The cases are generated for one tap count, and every run reads ``N_TAPS``
and fails on another value.

1.1 Clocks and timing
---------------------

clk has the period given by ``+period_ns`` (8.500 ns by default). aclk
toggles in the same process on every clk rising edge, so both clocks share
their rising edges as they do behind the chip's divider. scan_clk runs at
40 ns only while a run is in shift or capture mode, and clk and aclk are then
stopped low.

The sample tap changes on clk falling edges. AXI inputs, resets and mode
pins change 0.5 ns after a falling edge, and AXI outputs are sampled
0.25 ns later, before the next aclk rising edge. In capture mode the AXI
master keeps the same offsets from the falling edges of scan_clk. No input
therefore changes at an active edge, and the bench runs the same way on RTL
and on netlists without delays. ``bready`` and ``rready`` are held high.

1.2 Checks
----------

Every check prints a line starting with ``ERROR`` with the time, the
operation's index in the script and the value seen against the value
expected. A run ends with ``BENCH PASS`` or ``BENCH FAIL``, and stops after
20 errors. A watchdog in every script ends a run that hangs, and every
handshake and poll has its own limit.

The checks below run in every run, besides those that the script lists.

.. table:: Checks made in every cycle

   ===============================================  ======================================================
   Check                                            Rule
   ===============================================  ======================================================
   Slave outputs while ``aresetn`` is low           Every output of the slave is low
   Readies while ``rst_n`` is low                   Low at every aclk sampling point from the third after
                                                    rst_n fell while rst_n is low
   Responses                                        ``bvalid`` and ``rvalid`` only for an open transfer
   Response fields                                  See below, in every aclk cycle and in every scan_clk
                                                    cycle of capture mode
   Enabling write                                   Response before the strobe that starts monitoring
   Results and figures                              Equal to the model, ``SNAP_CYCLES`` at most 5,120,
                                                    alarm latency at most 600 clk_div4 cycles
   ===============================================  ======================================================

A transfer accepted before rst_n falls must end with SLVERR, unless it had
completed in the core.

The response fields ``bresp``, ``rresp`` and ``rdata`` are compared with the
rule of the interface specification (section 2) before every rising edge of
the slave's clock. In a cycle with ``bvalid`` or ``rvalid`` high, both codes
must be equal and OKAY or SLVERR, and ``rdata`` must be 0 for a write
response and for every SLVERR. In every other cycle all three must keep the
values of the last response. While ``aresetn`` is low they must be 0, and
the check starts in the first cycle with aresetn low. rst_n alone must leave
them, so a read that is refused because rst_n fell must show data 0 loading
over earlier data. The bench therefore fails a refused read whose preceding
response did not carry non-zero data. Every refused read of the scripts
follows a read of ``ID`` (0x53514D01) or of another non-zero value, and so
do the reads of the rst_n in-flight tests and sweeps. Shift mode leaves the
fields unknown, so the check pauses there until aresetn clears them again.
Each run prints the number of cycles and responses judged.

1.3 Figures
-----------

The runs that monitor print ``FIGURE snapshot_cycles N`` from
``SNAP_CYCLES`` and ``FIGURE alarm_latency_cycles N``. The latency figure is
the larger of ``LATENCY + 3`` and the latencies measured at the ports. A
port latency counts the clk cycles from the edge that registers a closing
strobe to the change of ``alarm``, rounded up to clk_div4 cycles.

1.4 STATUS traces and window polls
----------------------------------

A trace keeps the read address of ``STATUS`` valid without a break, so that
the slave takes a new read in the first cycle it can. The slave answers one
read every three aclk cycles. Each answer is kept with its clk rising edge
counted from the last release of rst_n, and the trace is printed as runs of
equal BUSY, HELD, TAP_VALID and SPEC_VALID. The rules below follow from the
``STATUS`` fields of the interface specification.

.. table:: Trace rules

   ==================================  ===================================================  ======================
   Case                                Rule in every read                                   Trace ends
   ==================================  ===================================================  ======================
   Held, ENABLE and HOLD set           BUSY is the inverse of HELD. HELD only with          16 reads after HELD
                                       TAP_VALID and SPEC_VALID. No flag falls.
   Stopped, ENABLE cleared after the   BUSY is 0 only with SPEC_VALID at 1, and stays 0     16 reads after BUSY
   interval's last snapshot            once it has fallen. SPEC_VALID never falls.          falls
   ==================================  ===================================================  ======================

A window poll repeats one window read until the slave answers OKAY, with a
read of ``ID`` before each, so that a refusal's data 0 is seen to load. The
first OKAY must carry the final value, because the slave refuses every
window access while a unit may still work on the memory. An alarm watch
checks ``alarm`` in every clk cycle, either for a given time or beside the
script until the script stops it.

1.5 Capture mode
----------------

The capture operation follows the entry and exit of the specification
(section 4.4). Both resets are asserted for 16 clk cycles with clk and aclk
running, both clocks are stopped low, and ``scan_mode`` rises with
``scan_en`` low. scan_clk then starts, with the resets still low, because
neither acts in capture mode. The three readies are read before every
scan_clk rising edge counted from the rise of ``scan_mode``. They must be
low before each of the first 18 edges and high before the 19th, and a read
of ``ID`` presented in that cycle must be accepted at the 19th edge.

Each later transfer waits four scan_clk cycles after the last response, so
that it meets an idle slave, and its latency is counted from the edge that
accepts it (for a write, the later of its address and data handshakes) to
the edge of its response handshake. The latency must equal that of the
interface specification (section 6). A domain that captured on the falling
edge of scan_clk would answer a cycle early or late and fail the run.
``alarm`` must be low, and no response may come without an open transfer, in
every scan_clk cycle. To leave, scan_clk is stopped low, both resets are
asserted, ``scan_mode`` falls, clk and aclk start, and aresetn and rst_n are
released after 4 aclk and 16 clk cycles. The transfers of the
``divider_phase`` run are shown below.

.. table:: Transfers in capture mode

   ============================================  ==============  ==========  ======
   Transfer                                      Memory clock    Response    Cycles
   ============================================  ==============  ==========  ======
   Read ``ID``, ``SNAPS``, ``STATUS``            none            OKAY        4
   Write and read back ``SNAPS``, ``EPOCHS``     none            OKAY        4
   Write and read back mask word 301             clk_div4        OKAY        8
   Write and read back twiddle 155               clk_div2        OKAY        8
   Read a spectrum word, both average halves     clk_div2        OKAY        8
   Write ``ID``, strobe 0x3, read 0x0040         none            SLVERR      4
   ============================================  ==============  ==========  ======

Both resets are released after the mask word has been read back, between two
transfers, and the transfers after it must pass in the same way. The
spectrum and average words hold no defined value after rst_n, so only their
response and latency are compared. The refused transfers are a write to
``ID``, a write with strobe 0x3 and a read of the unmapped offset 0x0040.

2 Stimulus and expected values
==============================

The tables carry two 255-chip maximal-length codes at 11.5 samples a chip,
code A on I (amplitude 900) and code B on Q (amplitude 500), with an epoch
strobe on the first sample of each code epoch. One table period is two code
epochs (5,865 samples).

.. table:: Stimulus tables

   =======================  =========  ==============================================================
   Table                    Samples    Contents
   =======================  =========  ==============================================================
   Clean code               5,865      The codes as above
   Distorted code           5,865      I stays at +1 for 3 samples after each chip that turns to -1
   Spur                     5,865      Clean code plus a complex tone of amplitude 400 at bin 61
   Short period             100        A 100-chip code at one sample a chip, a strobe every 100
   Negative full scale      1          I and Q at -2,048, both chips 1, no strobe
   =======================  =========  ==============================================================

The clean masks are fitted by the generator around the clean code at every
snapshot phase and interval length that the runs use, with 6 units of
margin on the spectrum levels and 4 units on the tap ratios. The dumps run
uses tap masks within one unit of the model's results, so that a change of
any tap's shape sets its bit in ``TAP_FAIL``. Runs that test one path load
open masks on the other, so that each alarm change has one cause.

The model does not time the hardware, so the generator places every read of
a result where its value is settled. The assumptions below are checked by
the bench where a port shows them, and otherwise follow from the
specification's budgets.

.. table:: Schedule assumptions, in clk cycles

   ====================================================  ==================
   Event                                                 Window
   ====================================================  ==================
   Spectrum close after the last snapshot starts         9,528 or later
   Spectrum verdict after the last snapshot starts       12,716 or earlier
   Tap verdict after the closing strobe                  2,500 or earlier
   Enabling or HOLD write from a strobe or boundary      300 or more
   One AXI operation                                     12 or fewer
   ====================================================  ==================

A wait that the script reaches late fails the run rather than moving the
schedule. The HOLD write that ends a run is placed 60 to 400 samples into
the capture of an interval's last snapshot, and inside a tap interval, so
that the current spectrum interval and the next tap close are unambiguous.

3 Runs
======

The runs are shown below with the review items and cases that they cover.
The ``DR`` and ``R2`` identifiers are those of the design review.

.. table:: Runs

   ==================  ===================================================================  ==================
   Run                 What it shows                                                        Covers
   ==================  ===================================================================  ==================
   ``workload``        Sustained monitoring of the clean code, SNAPS 1 and EPOCHS 2. The    Throughput,
                       results of every interval are read while running, then HOLD keeps    activity for power
                       the last pair, and every bin, both average sets and every result
                       register are compared. Prints both figures.
   ``alarm_tap``       Clean, distorted, clean and distorted tap intervals. The alarm       Alarm latency
                       rises and falls after each close, measured at the ports, and the
                       results, STATUS and TAP_FAIL are compared in every interval.
   ``alarm_spec``      A spur in the second snapshot trips the spectrum mask and the        Alarm latency,
                       third clears it. SPEC_RESULT and STATUS are compared, and the tap    CTRL.CODE
                       path correlates code B.
   ``reset_core``      rst_n alone while monitoring: a read and a write accepted as it      Reset alone, R2-4
                       falls end with SLVERR, a read presented during it waits and ends
                       normally, accesses in the first cycle after it, reset values, then
                       twiddles and masks reloaded and a held interval compared.
   ``reset_axi``       aresetn alone while monitoring: transfers in flight get no           Reset alone
                       response, accesses in the first cycle after it, and the
                       configuration and the held results equal the model.
   ``reset_min``       Both resets at 16 clk and 4 aclk cycles from a random start,         Minimum resets,
                       alone and together. Each reset swept over every clk cycle of a       R2-2
                       write and a read, then a held interval compared.
   ``divider_phase``   rst_n released on the even and the odd clk edge against aclk, and    DR-1, DR-6,
                       after shift mode, each with an access in the first cycle after       scan capture
                       release and a held interval compared. Then capture mode from
                       reset (section 1.5), the reset values after it, and one more held
                       interval with twiddles and masks reloaded.
   ``meeting``         Window accesses and SNAPS or EPOCHS writes while BUSY, wrong         Interface
                       strobes, unmapped and read-only addresses, a write and a read in     specification,
                       one cycle, a read complete first, two writes back to back. Then      sections 2 and 5
                       eleven stops 0 to 520 clk after a tap close into set 1, in which
                       an enabling write gets SLVERR while BUSY is 1 and changes no
                       field, and restarts once BUSY reads 0 (section 3.4). The alarm
                       is watched in every cycle.
   ``dumps``           Closes 1 to 400 clk after a count dump across its add pass, a        DR-2, DR-3, DR-4
                       strobe every 100 samples with EPOCHS 31, and -2,048 with negating
                       chips for three count periods, every average exact.
   ``review_cases``    The clean code peaks at tap C and the early taps are measured,       R2-1, R2-3, R2-5
                       equal shape results in every interval, HOLD keeps the spectrum and
                       averages for two snapshot periods, and a restart clears the counts.
   ``saturation``      Eighteen snapshots of a full-scale tone in one held interval, so     Spectrum
                       that bins saturate at 2^32 - 1. SNAPS and EPOCHS written as 0 read   saturation,
                       back 0, and the workload and alarm_spec runs use 0 to mean 1.        register rules
   ``busy_reset``      rst_n during an FFT in eight cases (section 3.3), then a restart     STATUS, reset
                       whose STATUS is traced until the work ends, and every result         alone
                       compared. Then window reads repeated until the first OKAY after
                       an FFT that closes no interval, six times.
   ==================  ===================================================================  ==================

3.1 Reset sweeps
----------------

A sweep first measures the undisturbed transfer, then repeats it with the
reset asserted in each clk cycle from the cycle that raises the valids to
two cycles after the response, at the reset's minimum length. Each outcome
must be one of those below, and the register must then hold the old or the
new value, never a mix. The sweeps over aresetn use a twiddle word, with old
and new values that differ in every bit.

.. table:: Allowed outcomes of a sweep

   ==========  ======================================  ===================================================
   Reset       Transfer                                Allowed outcome
   ==========  ======================================  ===================================================
   rst_n       Completed before the reset              OKAY, old value read, register at its reset value
   rst_n       Accepted before the reset, not          SLVERR with data 0, register at its reset value
               completed
   rst_n       Presented during the reset              Accepted after release, OKAY, new value
   aresetn     Completed before the reset              OKAY, new value
   aresetn     Cut by the reset                        No response, register old or new
   ==========  ======================================  ===================================================

3.2 Random start state
----------------------

The ``reset_min`` run is given ``+verilator+rand+reset+2`` with a fixed
seed, so that Verilator starts every flop, memory word and unset bench
variable from a random value. Every variable of the bench is initialized,
so that only the design starts at random, as it also does in the gate-level
runs of sign-off. Both resets fall 1 ns after time 0, so that asynchronous
clears see an edge, and both are released at their minimum lengths. Every run
starts with ``scan_mode`` high until 1 ns after the resets fall, so that the
scan clock muxes hold the internal clocks still. Divider flops that start
high would otherwise give the divided clocks an edge at time 0, and the RTL
assertions of those domains would judge a random state before any reset.

3.3 Resets during an FFT
------------------------

Each case of the ``busy_reset`` run enables monitoring, asserts rst_n while
the FFT of the first snapshot runs and releases it at the minimum length or
a few cycles more. The phase is the number of clk rising edges since the
last release, modulo 4, so it names one state of the divided clocks
whatever delay the reset synchronizer adds. In the clk high half rst_n
changes 0.5 ns after the rising edge, in the low half 0.5 ns after the
falling edge, as the other inputs do. The bench then reloads the
twiddles and masks, enables again and traces ``STATUS`` (section 1.4). A
stopped case clears ENABLE 60 samples after its snapshot, and a held case
sets HOLD in the enabling write. Before a held case rst_n also falls while
the tap job of the first interval runs. The trace starts one clk cycle later
in each case, so that the eight traces together meet every clk phase of the
three-cycle read period. The cases are shown below.

.. table:: Reset cases of busy_reset

   ====  =====  ==============  ==============  ===========  =======
   Case  Phase  Asserted, clk   Released, clk   aclk edge    Trace
   ====  =====  ==============  ==============  ===========  =======
   0     0      low             low             even         stopped
   1     1      high            low             odd          held
   2     2      low             high            odd          stopped
   3     3      high            high            even         held
   4     1      high            low             even         stopped
   5     0      low             low             odd          held
   6     3      high            high            odd          stopped
   7     2      low             high            even         held
   ====  =====  ==============  ==============  ===========  =======

The runs added here compare only the order of ``STATUS`` flags and final
values, never a cycle count across a crossing, so they hold for either
order of sampling at a shared edge of clk and a divided clock.

3.4 Restarts while BUSY
-----------------------

The ``meeting`` run ends with stops soon after a tap interval closes into
set 1, while the tap job of that set runs. Software must then wait for BUSY
to read 0 before it sets ENABLE again, and each stop checks that an earlier
enabling write is refused. The delay counts from the first ``STATUS`` read
that shows the close. The steps of one stop are shown below.

.. table:: Steps of a stop and restart

   ====  ===========================  =================================================
   Step  Access                       Expected
   ====  ===========================  =================================================
   1     Write CTRL = 0               OKAY
   2     Write ENABLE, HOLD and CODE  SLVERR
   3     Read STATUS                  BUSY 1, HELD 0, no verdict failed, alarm low
   4     Read CTRL                    0
   5     Write HOLD and CODE          OKAY
   6     Write ENABLE alone           SLVERR
   7     Read CTRL                    HOLD and CODE
   8     Read STATUS                  BUSY 1, HELD 0, no verdict failed, alarm low
   9     Read STATUS until BUSY is 0  Within the limit of the stop
   10    Write CTRL = ENABLE          OKAY
   ====  ===========================  =================================================

Steps 5 to 8 are taken only up to 400 clk. The tap job lasts at least
24 x N_TAPS clk cycles from its close (one add pass and two read passes at
the rates of the specification), which is 576 at 24 taps, so BUSY is known
to be 1 at step 8 only for the shorter delays.

The stops are of two kinds, shown below. In the first kind the FFT of the
first snapshot of the enable also runs and holds BUSY at 1. The second kind
places the close after the FFT of snapshot 0 and stops before snapshot 1,
the second of its spectrum interval, is captured. That interval is
abandoned, so the tap job alone holds BUSY at 1, and BUSY must fall within
the bound of the tap verdict. In a copy of the run with extra prints, not
kept, BUSY fell 8,678 to 10,100 clk after the close was seen in the first
kind and 660 to 680 clk after it in the second.

.. table:: Stops of the meeting run

   ======================  ================  ==============  ===============  ============================================
   Setting                 Delays, clk       Steps           Limit of step 9  Checks after step 9
   ======================  ================  ==============  ===============  ============================================
   EPOCHS 1, SNAPS 1       0, 60, 120, 180,  1 to 10         15,000 clk       CTRL reads ENABLE after step 10, then
                           240, 320, 400,                                     1,500 clk of alarm low
                           520
   EPOCHS 25, SNAPS 2,     0, 240, 480       1 to 4, 9, 10   2,500 clk from   STATUS, SPEC_COUNT 0, TAP_COUNT 4 and the
   tap interval 3 closes                                     the close        tap results equal the model, before step 10
   at m0 + 10,000
   ======================  ================  ==============  ===============  ============================================

Both kinds play the 100-sample code with the tap masks fitted to it, so every
verdict passes and the alarm must stay low whatever the timing of the
refused closes. The watch runs from the first enable of the section to its
end, including the time in which the earlier work ends. The last stop of the
second kind ends the run without a restart.

3.5 Sampling order at shared edges
----------------------------------

In silicon the clk, clk_div2 and clk_div4 trees are balanced and hold is met,
so a register on a divided clock takes the value that a clk register held
before a shared edge. In the RTL the two divider flops are updated with
blocking assignments, so the divided clocks rise before any clk register
takes its new value and the simulation keeps that order. The unit test
``tests/crossing_order_tb.sv`` (``make crossing-order``) clocks a counter on
clk and a register on each divided clock from the design's clock unit, and
checks at 99 clk_div2 and 50 clk_div4 edges that the divided-clock registers
took the counter's value from before the edge, in both simulators. It fails
on the clock unit of commit eb723e5, whose divider flops changed in the same
update as the clk registers (``make crossing-order-fails``, 149 errors).
Every bench run passes in the new order. The order moved the alarm latency
of the workload run from 272 to 268 clk_div4 cycles.

The netlists are simulated without delays, so their divided clocks rise
after the clk registers have taken their new values, and a register on
clk_div2 or clk_div4 that reads a clk register takes the value from after
the edge. The instrumented design of the mutant check updates the divider
flops in the same way. Only the crossings from clk see the difference, such
as the correlator's add passes reading the holding banks and the FFT taking
the snapshot request of the capture. The clock muxes and the capture banks
also see the divider flops change at the edge, but they hold no state that
the order could change. The bench therefore checks only results that hold
in either order: the order of ``STATUS`` flags, final values and verdicts,
and latencies against the specification's limits, never a cycle count across
a crossing from clk in functional mode. That is why every run passes both on
the RTL, in silicon's order, and on the netlists, in the other.

In capture mode every domain takes the same edge of scan_clk through its
clock mux, and no divider flop toggles, so the transfer latencies that
section 1.5 checks exactly are the same in both orders. The operation
changes ``scan_mode`` only with clk, aclk and scan_clk stopped low, both when
it enters capture mode from reset and when it leaves into reset. The change
then releases or asserts every internal reset and switches every clock root
with no clock edge in flight, so no register sees a reset release race a
clock edge, in the RTL or in the netlists.

4 Results
=========

All twelve runs pass on the RTL in sign-off's bench check and in the
four-state simulator (``make bench-sim``) with the same output. The figures
below come from the bench check of sign-off at commit 91dbbbf, which passes
17 of 17 items. The four-state simulator reports a failed assertion and
goes on to the bench's own verdict, so ``make bench-sim`` fails a run on the
simulator's exit status as well as on its last line. The ``reset_min`` run
also passed from the random start seeds 1, 4, 5, 6, 14 and 21 besides its
own seed 7, with the binary of that bench check. In that check the runs
took 15.6 s of simulation together, of which 4.7 s were ``busy_reset``,
2.1 s ``saturation``, 1.2 s ``divider_phase`` and 0.4 to 1.5 s each of the
others. Run four at a time on the same machine, one set just after the
other, the runs of commit 9760505, before capture mode and the
response-field check, took 14.6 s and those of this commit 12.9 s. The rise
from the 8.9 s measured at commit 66d81d0 therefore comes from the
machine's load and not from the new checks.

Sign-off's gate-level check at commit be605e1 passes 24 of 24 items. Every
run, capture mode included, passes on the synthesized and on the final
netlist from three random starts and from all ones, in 617 s. Sign-off's
coverage check at commit 91dbbbf reaches all 1,089 counted lines and all
454 counted branches of the RTL, with the four points that its
configuration excludes, each with its reason.

.. table:: Figures

   ============================  =========  ======================================
   Figure                        Value      Limit
   ============================  =========  ======================================
   ``snapshot_cycles``           4,657      5,120 clk_div2 cycles
   ``alarm_latency_cycles``      268        600 clk_div4 cycles
   Alarm at the ports            174        (693 clk cycles from the strobe)
   ============================  =========  ======================================

The latency figure is that of the ``workload`` run, which sign-off records.
The ``alarm_spec`` run prints 271, the largest of the runs.

The traces of two ``busy_reset`` cases are shown below, in clk rising edges
after the release of rst_n. Counted from the first read of its trace, every
case saw each change within six edges of the other cases of its kind, and no
read broke a rule of section 1.4. Every window poll returned the model's
value at its first OKAY, after 578 or 579 refused reads, each of them after
a read of ``ID``.

.. table:: STATUS traces of busy_reset

   ==========================  ===============  ============
   Event                       Case 0, stopped  Case 1, held
   ==========================  ===============  ============
   First read of the trace     13,422           11,675
   First read of TAP_VALID 1   -                17,417
   First read of SPEC_VALID 1  22,680           24,317
   First read of BUSY 0        23,748           25,379
   Reads                       1,740            2,303
   Largest gap between reads   6                6
   ==========================  ===============  ============

The eleven stops of the ``meeting`` run all saw SLVERR for the enabling
write while BUSY read 1, CTRL unchanged, and OKAY once BUSY had fallen. The
alarm stayed low through the 132,014 clk cycles of the watch.

In capture mode (``divider_phase``) the readies rose at the 18th scan_clk
edge, the first read was accepted at the 19th, and every transfer of
section 1.5 answered in the number of cycles given there, on the RTL and on
both netlists. Over the twelve runs of the bench check the response fields
were judged in 768,282 cycles and at 62,733 responses without an error. Of
the 3,483 refused reads among them, 3,470 are the window polls of
``busy_reset``, 8 the scripted refusals of ``meeting``, 3 the reads cut by
rst_n in the sweep of ``reset_min``, 1 the read in flight at rst_n in
``reset_core`` and 1 the unmapped read in capture mode. Each of them showed
data 0 loading over the non-zero data of the read before it.

From random start states, RTL assertions in the metric engine and the AXI
slave first failed at time 0 or in the first cycle, while both resets were
low, for about one seed in four. Two assertions of the AXI slave had no
reset condition or only the synchronous one, and now are disabled by the
asynchronous reset of their domain. The metric engine's assertions failed on
an edge of clk_div4 at time 0, from a divider flop that started high, which
the scan clock muxes now hold off until the resets have fallen.

The release 1.2 RTL (the shared addend stage and the metric engine's clock
gates) passes all twelve runs in the four-state simulator, and sign-off's
function checks at commit f970d02 (lock, design, bench, coverage, mutants
and faults) pass: bench 17 of 17 items, coverage 6 of 6, mutants 27 of 30
and 19 of 20 with the four survivors of release 1.1 (section 4.1), and both
faults of the clock gates. The assertions ``a_pair_gate``, ``a_level_gate``
and ``a_word_gate`` hold in every run: no gated register of the metric
engine ever has a new value waiting behind a shut gate, which is the rule
that makes the gated design take the same values as the ungated one. Each
fault in ``tests/cases`` opens one gate a cycle late (the tap job's word, or
the spectrum job's pair and levels), and its assertion fails the bench: in
the four-state simulator ``alarm_tap`` fails on ``a_word_gate`` and
``alarm_spec`` on ``a_pair_gate`` and ``a_level_gate``, and sign-off's fault
check fails the bench on both.

4.1 Mutant survivors
--------------------

The mutant check of sign-off, run at commit 91dbbbf, catches 27 of the 30
mutants drawn over all modules (bar 85%) and 19 of the 20 drawn in control
logic (bar 70%), with one more of the latter replaced as proved equivalent.
At commit 66d81d0 it caught 25 and 18. The capture-mode operation of
``divider_phase`` (section 1.5) catches the scan clock input of the clk_div4
mux, whose u_mask transfers then answer in 7 scan_clk cycles against the
specified 8, and the retry path of the u_avg reader, whose u_mask word then
reads back wrong in capture mode. The response-field check catches the read
data of the AXI slave in ``reset_min`` and ``reset_core``, where a refused
read after a read of ID carried the ID instead of 0. Every test is still in
the bench.

On the release 1.2 RTL the check (release run release_1_2, commit 2e6de80)
again catches 27 of 30 and 19 of 20. Its survivors are the four of release
1.1 below, numbered 1, 11, 16 and 101 in that run. No mutant of the new
clock gates or of the shared addend stage survived.

Two survivors were also run as differential simulations, which compare every
output port of the design with and without the mutant 0.1 ns after every
edge of clk and scan_clk and after every change of a reset or scan pin, on
the same inputs. On the instrumented netlist that the mutant check
simulates, both designs run side by side, and every pin of the eight SRAM
macros and the holding registers of the mutated bank are compared as well.
The ``reset_min`` run, which starts from random state, was compared there
between two separate simulations of one build. On a copy of the RTL with the
same change, the port traces of two separate simulations were compared. The
two differ at shared edges. The netlist updates the divider flops without
blocking assignments, so its divided-clock registers take the new value of a
clk register, while the RTL copy keeps the order of section 3.5. The
harnesses and the scripts of the targeted cases below are not kept in the
repository. As a check of the comparison, mutants 3 and 7, which
``reset_axi`` catches, gave 28,598 and 19,894 differing samples in that run,
and mutant 6 changed the port trace of ``reset_min``.

The tests tried on every survivor are listed below.

.. list-table:: Tests tried on the survivors
   :header-rows: 1
   :widths: 24 56 10

   * - Survivor
     - Test
     - Result
   * - Busy term of the spectrum averager, stuck at 0
     - Window polls of bins 511 and 255 after an FFT that closes no interval (``busy_reset``)
     - Survived
   * - Busy term of the spectrum averager, stuck at 0
     - STATUS traces started one clk cycle apart in the eight cases, so that they meet every phase of the read period (``busy_reset``)
     - Survived
   * - Busy term of the spectrum averager, stuck at 0
     - Window polls started 0, 2 and 4 clk cycles after the stop (``busy_reset``)
     - Survived
   * - Retry path of the u_avg reader
     - Restarts 0 to 520 clk cycles after a tap close into set 1, so that the first close of the new enable can meet the tap job of that set (``meeting``, before the corrected restart rule)
     - Survived
   * - Retry path of the u_avg reader
     - Eleven stops 0 to 520 clk cycles after a tap close into set 1, with the restart once BUSY reads 0 (``meeting``, section 3.4)
     - Survived
   * - peak_work_mag without reset
     - rst_n while a tap job runs, then the next tap job compared in full (``busy_reset``, held cases)
     - Survived
   * - Retry path of the u_avg reader
     - Capture-mode transfers of ``divider_phase``, u_mask word written and read back (section 1.5)
     - Caught
   * - Scan clock into the clk_div4 mux
     - None at first, because the specification then defined no function in scan mode
     - Survived
   * - Scan clock into the clk_div4 mux
     - Capture-mode transfer latencies of ``divider_phase``, specified in the interface specification, section 6
     - Caught
   * - Holding-bank clock gate of tap 6 with its clock inverted
     - The twelve runs as differential simulations
     - No difference
   * - Holding-bank clock gate of tap 6 with its clock inverted
     - rst_n asserted in the clk-high half of the cycle in which the gate enable rises, in its clk-low half and after the next rising edge, at the first, second and third dump into the bank, released in clk low (all nine) and in clk high (second dump), each followed by a held interval compared in full
     - No difference
   * - Holding-bank clock gate of tap 6 with its clock inverted
     - scan_en held at 1 in functional mode, averages of the held interval read back
     - Differs in the RTL copy only
   * - Twiddle issue of the FFT, ``!read_count[0]`` stuck at 1 (control draw)
     - The twelve runs as differential simulations
     - No difference
   * - Twiddle issue of the FFT, ``!read_count[0]`` stuck at 1 (control draw)
     - rst_n at 40 points of an FFT (listed below), each followed by a new enable whose FFT is compared bin by bin
     - No difference
   * - Read data of the AXI slave, case match of ``if (start)`` stuck at 0 (control draw)
     - Response fields checked in every aclk cycle, with a read of ID ahead of every refused read (``reset_min``, ``reset_core``)
     - Caught

Every window poll carried the final bin at its first OKAY, so the averager's
busy term lies inside the FFT's own. Within one enable the metric engine
never reads u_avg during an add pass, because a count dump comes 3,072
samples after the last dump, a verdict within 2,400 samples of its close,
and the next close only after that verdict. A restart waits for BUSY to read
0, so the tap job of the earlier enable has ended before the first close of
the new one, and no run reaches the retry path. Every tap job loads
peak_work_mag before it uses it. Since the response-field check, the window
polls alternate with reads of ID, so a poll reads its window every six aclk
cycles instead of three. The averager's busy term survives these polls as
well.

With its clock inverted, the gate's latch is open while clk is high and the
gated clock rises on the falling edge of clk. The gate enable
(``dump_bank0_q``) is a clk register with the core reset as its only clear,
so it changes on rising clk edges, or falls with rst_n, which clears the
bank at the same moment. The release of the clk domain's reset also comes on
a rising edge. The bank therefore takes the accumulator value half a cycle
early, and it is the same value, because the accumulators change only on
rising clk edges. The add pass reads the bank on clk_div2, whose edges are
rising clk edges, so its first read comes after the rising edge that the
unmutated bank captures on, and the next dump into the bank waits for the
pass acknowledge. In the differential runs on the netlist the bank differed
only in the clk-low half of a dump cycle, at the 61 dumps of the eleven runs
without shift mode that changed its value (the others wrote the value it
already held). The runs place dumps at all four phases of the phase counter.
The macro pins and the ports never differed. In the targeted cases rst_n was
held for 16.5 to 17.5 clk cycles, and the bank was cleared in both designs
whether or not the mutant had already captured. In the shift mode of
``divider_phase`` every gate is open, so the bank follows the accumulators
on every scan_clk edge, half a cycle apart, and the rst_n that must follow
shift mode clears it. A dump needs an enabling write and two strobes after a
release, so none can come in the cycle after rst_n ends. The earliest in any
run came 10,832 clk cycles after it.

With scan_en held at 1 in functional mode every gate is open, the bank is
written in every cycle and the add pass reads it while it changes. In the
RTL copy the pass then reads the value written half a cycle earlier, and the
averages of tap 6 in set 0 read back one sample (900 and 500) higher than
without the mutant. The netlist shows no difference there, because of its
order at shared edges. The specification defines functional mode with
scan_en at 0 only, so this case tests no specified function and the survivor
stays listed with its reason.

With the twiddle mutant the FFT also reads the table in the odd cycles of
every stage, from read_count 3 to 511, 255 extra reads a stage and 2,295 an
FFT. The twiddle index depends only on ``read_count[8:1]`` and the stage, so
each extra read has the address of the read one cycle before. No write
reaches the table while the FFT is busy, because a window access is accepted
only while BUSY is 0. The macro therefore gives again the word it would have
held. The twiddle register loads in the cycle after a read of the unmutated
schedule, at the edge on which the extra read starts, and swaps its halves
for the imaginary part in the next cycle, so it never takes a word that only
the extra read delivered. The last read of a stage comes at read_count 512
in both designs, and neither reads at 513 to 516, at 0 and 1 of the next
stage, or in the tail of stage 9. A reset stops clk_div2 and clears the
enable, so the macro keeps the word of the last read, the same in both, and
the first use after a restart follows a new read. In the differential runs
on the netlist the 188,131 extra reads of the twelve runs all had the
address of the read before, and the twiddle output and every other macro pin
matched in every half cycle.

The reset points of the FFT, in stage numbers from 1 and with rst_n asserted
in the clk-high half after a clk_div2 edge or in the following clk-low half,
are listed below. rst_n was held for 16.5 to 17.5 clk cycles, above its
minimum of 16, and released in clk low, and in clk high for stage 9.

.. table:: Reset points in an FFT

   =======  ==============================================
   Stage    read_count at the assertion
   =======  ==============================================
   1        1, 2, 3, 4, 5, 6, 511, 512, 514
   2        0, 1, 2, 3
   3        516
   4        511, 512, 513, 514, 516
   5        0, 2
   6        255
   7        300
   8        100
   9        510, 511, 512, 513, 514, 516, 518, 520, 522
   =======  ==============================================

Both mutants stay listed as survivors with the reasons above. The twiddle
mutant is in the control draw, which meets its bar. The runs were made in
the two-state simulator that sign-off uses, not in the four-state
simulator.

5 Not covered
=============

The following are not checked by these runs:

* refused tap closes, which the model does not time, because every tap
  interval holds at least 2,400 samples,
* HOLD written after the capture of an interval's last snapshot and before
  its close, which the specification defines as holding the next interval,
* a strobe between the enabling write's address phase and its response,
* the contents of the SRAMs after rst_n, which only the gate-level runs
  start at random,
* the scan chains, which the shift simulation covers, and the function of
  the logic in shift mode, which the specification leaves open, and
* monitoring in capture mode, which the specification leaves undefined, and
  ``scan_out`` there. Capture mode is checked through register and window
  transfers, the readies, the response fields and ``alarm``.

6 Known weaknesses
==================

The weaknesses below were found during the work and are not resolved.

* The gate-level runs of sign-off simulate the cells without delay, so at a
  shared edge their divided clocks follow the order of the cell models and
  not that of silicon. Only the RTL runs show silicon's order (section 3.5).
  Both pass, so no run depends on the order.
* A second testbench, written apart from this one and not kept, once read
  ``STATUS.BUSY`` as 0 about 30 clk cycles before ``SPEC_VALID`` rose, in a
  run that released rst_n while an FFT had been running. The ``busy_reset``
  run repeats that situation in eight cases and has not shown it. Its reads
  come every three aclk cycles, so a gap in BUSY shorter than six clk cycles
  could pass unseen in one case, although the eight cases start one clk
  cycle apart.
* Restarts while BUSY in the ``meeting`` run once failed the capture's
  assertion ("A snapshot completes only after the previous request is fully
  retired"), when the first snapshot of a new enable completed while a
  snapshot of the earlier enable still waited for the FFT. The interface
  specification now refuses an enabling write while ENABLE is 0 and BUSY is
  1, and the run shows that refusal at all eleven stops, with CTRL
  unchanged, and restarts once BUSY reads 0 with the alarm low throughout.
  As a result no run makes the first close of a new enable meet the tap job
  of an earlier one, which was the purpose of the restarts, and the retry
  path of the u_avg reader stays unreached in functional mode.
* The stops of the second kind (section 3.4) rely on the FFT of snapshot 0
  having ended when tap interval 3 closes at m0 + 10,000. By its
  ``SNAP_CYCLES`` of 4,657 clk_div2 cycles this design ends it about 9,830
  clk after m0, but the snapshot budget of the specification allows about
  10,016, so on a slower design the stops would still pass while the FFT
  also holds BUSY at 1.
* Three mutants survive in the draw over all modules and one in the draw in
  control logic (section 4.1). Both scores meet their bars. The averager's
  busy term and peak_work_mag's reset were not caught by the tests tried,
  and the holding-bank gate with its clock inverted and the twiddle issue
  of the FFT show no difference at any port in the specified modes.
* The instrumented design of the mutant check updates the divider flops
  after the clk registers, so its runs sample at shared edges in the
  netlists' order, not in silicon's (section 3.5). A mutant that shows only
  in silicon's order could not be caught there. With ``scan_en`` held at 1
  in functional mode, which the specification does not define, the
  holding-bank gate mutant differs at the ports in the RTL order only.
* The capture-mode check is one sequence. It releases both resets in
  capture mode but never asserts them there, it checks latencies only on an
  idle slave, and it does not compare u_spec and u_avg data, which are
  undefined after reset.
* The testbench cannot reach the SRAMs, so it cannot scramble their contents
  at rst_n. Only the gate-level runs of sign-off start the memories at random.
* A probe made the tap job's word gate open one cycle after each word, so
  that every word of both read passes reached the CORDIC one word late, and
  removed ``a_word_gate``. Eleven runs (all but ``reset_min``) still passed
  in the four-state simulator: the locked bench does not see tap magnitudes
  and phases formed from words one place out of order. Only the gate
  assertion catches that class of fault, and the bench is locked, so it
  stays listed here.

7 Release 1.3
=============

Release 1.3 adds ``ALARM_MASK`` (0x0040) and ``ALARM_LOG`` (0x0044) to the
register file and moves ``ID`` to 0x53514D02. The alarm flop loads the OR of
the verdict terms that the mask lets through, and a log bit is set in every
clk cycle in which the alarm flop loads 1 with that verdict's term at 1, a
set winning over a clear of the same cycle. Release 1.2's bench, cases,
generator and model stay as they are. The change to each is a patch that is
applied, after the RTL patch, to the copy of the sources in
``build/eco/src``, and the copied bench reads the copy's cases. The twelve
runs stay, and the new cases are added to their scripts.

7.1 New operations
------------------

The model gains the alarm flop, the mask and the log, stepped one clk cycle
at a time, and the generator tracks them through each script to write the
expected values. The bench gains the three operations below.

.. table:: Operations added for release 1.3

   ==================  ====  ======================================================================
   Operation           Code  Rule
   ==================  ====  ======================================================================
   Alarm write         0x26  A register write during which ``alarm`` holds its old value until the
                             write is presented, shows the new value when the response is
                             presented, and changes exactly once between (or not at all)
   Log race            0x27  ``ALARM_LOG`` read back to back from before a rise of ``alarm`` to 8
                             reads after it. A read accepted after the rise must show the bit, a
                             read answered before it must not, and a read across it may show
                             either. At least one read must come before the rise
   Log train           0x28  Two ``ALARM_MASK`` writes that take the standing alarm down and up,
                             then pairs of an ``ALARM_LOG`` clear and a read, from a set number of
                             clk cycles after the alarm's rise until two pairs after its fall. A
                             read must show the bits exactly when its clear landed at or before
                             the last clk edge at which the alarm loaded 1. The run fails if no
                             clear of its trains landed in that edge
   ==================  ====  ======================================================================

The slave's clk cycle for a register access is not specified in functional
mode, so the alarm write and the log race bound each change by the transfer
that causes or observes it, a few clk cycles wide, rather than naming one clk
cycle. Every rule of these two operations was seen to fail once on a script edited to expect
the wrong value (a mask write expecting the alarm to stay high, a race on
the spectrum bit in place of the tap bit, and a race whose log was not
cleared before it).

The log train needs the clk edge at which each clear lands, because a clear
that loses to the set differs from one that wins only in the last edge that
sets the bit. The specification gives no clk cycle for a register write, so
the train takes a write of ``ALARM_LOG`` to land one edge before the edge at
which a write of ``ALARM_MASK`` accepted in the same aclk edge would reach
the alarm flop. That distance is measured on the port with the two mask
writes before each train, and both must give the same figure. The expected
value of every read then follows from the specification's rule, and the
generator only places the trains. The check that a clear reached the last
set edge was seen to fail on a script in which every train started at the
same distance from the rise.

7.2 New cases
-------------

The cases added to each run are shown below. A run not listed gains only the
new ``ID``.

.. table:: New cases by run

   ==================  ==========================================================================
   Run                 New cases
   ==================  ==========================================================================
   ``alarm_tap``       After the failing tap verdict of interval 1, while monitoring runs: the
                       log's tap bit read, cleared while the alarm stands (it reads 1 again),
                       the spectrum bit masked (alarm unchanged), the tap bit masked (alarm
                       falls, ``TAP_FAIL`` stays 1), a log write of unlisted bits, the tap bit
                       cleared, and unmasked (alarm rises). After interval 2 passes, the log
                       keeps the bit until it is cleared. The mask lowers and raises the alarm
                       while held and while stopped, and the enabling write keeps the log.
   ``alarm_tap``,      A failing verdict that arrives masked, with ``alarm`` low in every one of
   added sections      11,228 clk cycles. The log race across the rise of a tap verdict after a
                       restart (729 reads before the rise, 1 across it, 8 after). An enabling
                       write refused while the tap job of set 1 runs and the accepted one after
                       it, with log and mask unchanged and ``alarm`` low in every one of 14,593
                       clk cycles. aresetn alone while monitoring, with the log read in its
                       first cycle after. Both verdicts failing at once (spectrum mask word 0
                       set to fail), each bit masked and cleared. Capture mode entered with log
                       and mask set, where both read 0, the mask is written and read back, a
                       write with strobe 0x7 is refused and the log is written, and both read 0
                       after the exit. Twenty log trains on the tap bit (section 7.4), one
                       across each fall of the alarm in a section of distorted and clean code
                       in turn, with the run's watchdog raised from 150,000 to 400,000 clk
                       cycles.
   ``alarm_spec``      After the failing spectrum verdict of interval 1, while monitoring runs:
                       a like sequence on the spectrum bit, with the tap bit masked first
                       (alarm unchanged). After the held interval, mask 0x3, then rst_n alone
                       with ``ALARM_LOG`` read 0 in its first cycle after and the mask read 0.
   ``meeting``         Mask written and log cleared while BUSY (OKAY). Strobes 0x1 and 0xE
                       refused on the two registers, with no change. Unlisted bits and address
                       bits 1 and 0 ignored. The mask kept through the first refused enabling
                       write and the restart after it. The moved unmapped offsets.
   ``reset_axi``       The mask kept across aresetn alone while idle.
   ``review_cases``    A held interval of a code whose I leads its chips by C samples, so that
                       I of tap 0, the first word of the set, is the largest average by far
                       (section 7.3).
   ``reset_core``,     ``ALARM_MASK`` and ``ALARM_LOG`` read 0 among the reset values after
   ``reset_min``,      every reset.
   ``divider_phase``,
   ``busy_reset``
   ==================  ==========================================================================

The expectations that the new register map moves are shown below. No other
expectation of release 1.2 was changed. The alarm latency figures stay at
268 (``workload``) and 271 (``alarm_spec``) clk_div4 cycles.

.. table:: Moved expectations

   ================================  ===================================  ===================================
   Where                             Release 1.2                          Release 1.3
   ================================  ===================================  ===================================
   37 reads of ``ID`` in the         0x53514D01                           0x53514D02
   cases, and the bench's own
   reads of ``ID`` (in-flight
   tests, sweeps, window polls)
   ``meeting``, unmapped read        0x0040, SLVERR                       0x0048, SLVERR
   ``meeting``, unmapped write       0x0044, SLVERR                       0x0FFC, SLVERR
   ``divider_phase``, capture mode   Read of 0x0040, SLVERR in 4 cycles   Read of 0x0FFC, SLVERR in 4 cycles
   Reset X check, ``ID`` read        0x53514D01                           0x53514D02
   Reset X check, unmapped read      0x0040, SLVERR                       0x0048, SLVERR
   ================================  ===================================  ===================================

The two reset X check expectations belong to ``tests/reset_xcheck_tb.sv``,
which the copy takes with ``eco/xcheck.patch``; the copy's check runs on its
RTL and synthesis (``make eco-reset-xcheck``) and on the ECO's final netlist
(``make reset-xcheck-final VARIANT=eco``).

Section 1.5 still names 0x0040 as the refused read of capture mode, which
holds for release 1.2 only.

7.3 Probe of the tap job's word gate
------------------------------------

The probe of section 6 (``tests/cases/eco_tap_word_late.patch``) was applied
to a freshly built copy and every run was made in the four-state simulator
(``make eco-bench-sim``) and in sign-off's bench check (run folder
``build/signoff/eco_probe``). Eleven runs pass and ``review_cases`` fails in
both, with three errors on its new held interval, shown below. The copy was
then rebuilt from its patches and all twelve runs pass again.

.. table:: review_cases with the probe

   ================  =========  ==========
   Register          Expected   Read
   ================  =========  ==========
   ``TAP_SCALE``     9          6
   ``PEAK_MAG``      2,478      19,817
   ``PEAK_PHASE``    0x7CF6     0x7CF2
   ================  =========  ==========

In the simulation of the probe the gated word register kept its old value
at the first word of each tap job and took every later word on time. Only
the first word of the first pass was lost, replaced by the last word of the
previous job, so the probe changed nothing but the largest magnitude ``M``.
In the release 1.2 runs the first word is never the largest average, and
the word it was replaced by never changed the shift, which is why they
passed. The new case makes I of tap 0 the largest average (2,000 x
4,800 samples, 24 bits), and the generator checks that a first word of 0,
or of any average of the clean code, would give another shift.

7.4 Probe of the log clear
--------------------------

In a section of ``alarm_tap`` the tap verdict fails in every odd interval and
passes in every even one, so the alarm rises and falls twenty times. Each
train starts 5,092 clk cycles after a rise, two cycles later every second
train, because the fall comes at one of two distances from the rise. The
clears come about every 20 clk cycles, so the starting points sweep every even
distance between the last clear before the fall and the last set edge.

The probe ``tests/cases/eco_log_clear_wins.patch``, in which a clear of
``ALARM_LOG`` wins over a set of the same cycle, was applied to a freshly
built copy, and sign-off's bench check was run on it (run folder
``build/signoff/eco_probe2``). Eleven runs pass and ``alarm_tap`` fails with
three errors, one for each train whose clear landed in the last set edge
(trains 2, 6 and 7). The first is shown below. The copy was then rebuilt
from its patches.

.. code-block:: text

   ERROR 1111000 ns, op 920 of alarm_tap: ALARM_LOG reads 0x00000000 after a
   clear landing 0 edges after the last set, expected 0x00000002

In the copy as patched, the same three trains reach the last set edge and
read the bit. In every train of ``build/signoff/eco_fn2`` the clears land 3
clk edges after their acceptance. The results of the sign-off faults check
before and after the case are shown below.

.. table:: Faults check of the copy

   ================================  ===============================  ===============================
   Fault                             ``build/signoff/eco_faults1``    ``build/signoff/eco_faults2``
   ================================  ===============================  ===============================
   ``eco_tap_gate_late``             Caught (``workload``)            Caught (``workload``)
   ``eco_spec_gate_late``            Caught (``workload``)            Caught (``workload``)
   ``eco_tap_word_late``             Caught (``review_cases``)        Caught (``review_cases``)
   ``eco_log_clear_wins``            Not caught                       Caught (``alarm_tap``)
   ================================  ===============================  ===============================

7.5 Results
-----------

Sign-off's function checks of the copy with the log trains (run folder
``build/signoff/eco_fn2``) pass: design 14 of 14 items, bench 17 of 17
(twelve runs), and coverage 6 of 6 with 100% of the lines and branches of
the copy's RTL, and the four points that the configuration excludes. The
times of the runs in that bench check are shown below, 10.7 s of simulation
together, against the limit of 40 s.

.. table:: Run times in the bench check of build/signoff/eco_fn2

   ==================  ======  ==================  ======
   Run                 s       Run                 s
   ==================  ======  ==================  ======
   ``workload``        0.45    ``divider_phase``   0.83
   ``alarm_tap``       1.93    ``meeting``         0.80
   ``alarm_spec``      0.39    ``dumps``           0.81
   ``reset_core``      0.41    ``review_cases``    0.91
   ``reset_axi``       0.21    ``saturation``      1.15
   ``reset_min``       0.22    ``busy_reset``      2.62
   ==================  ======  ==================  ======

The faults check (run folder ``build/signoff/eco_faults2``) catches all four
faults of the configuration (section 7.4).

The mutant check of the copy (run folder ``build/signoff/eco_mut``) catches
27 of the 30 mutants drawn over all modules (90%, bar 85%) and 19 of the 20
drawn in control logic (95%, bar 70%), one more of the latter proved
equivalent. Both mutants drawn in the alarm logic of the register file were
caught, one by ``alarm_spec`` and one by ``alarm_tap``. The survivors,
numbered 1, 11, 16 and 102 in that run, are the four of release 1.2
(section 4.1): the reset of
peak_work_mag, the spectrum averager's busy term, the holding-bank clock
gate of tap 6 with its clock inverted and the twiddle issue of the FFT. No
new test was tried on them for this release, and the tests of section 4.1
stand. The mutant check was run before the log trains were added and has not
been run again since.

With the log trains, all twelve runs also pass in the four-state simulator
(``make eco-bench-sim``), the copy's model tests pass (``make
eco-model-test``, 34 tests), and the copy's generator writes exactly the
copy's cases (``make eco-cases-check``).

7.6 Weaknesses
--------------

* The log trains rest on a landing edge that the specification does not
  give. At the ports, a design in which the clear wins behaves as one in
  which the set wins and the write of ``ALARM_LOG`` lands one clk cycle
  later. The trains tell them apart only by taking the log's write to land
  as the mask's does, measured on the alarm. A correct design whose log
  write landed one cycle after its mask write would fail them, and a design
  in which the clear wins and the log write lands one cycle before its mask
  write would pass.
* The trains reach the last set edge only at the phase of clk_div4 to aclk
  that the power-on reset of ``alarm_tap`` leaves, where the alarm's falls
  and the clears both come between aclk edges. The other phase was not
  tried.
* The log race and the alarm writes bound each change by a transfer a few
  clk cycles wide. A log bit set one or two clk cycles after the alarm would
  pass unless a read sampled it in that gap.
* The 32 clk cycles in which the alarm stays clear after the enabling write
  are not seen at the ports, because the same write clears both verdicts.
* The word-gate case of ``review_cases`` assumes that the first pass starts
  at word 0 of the set, because the specification does not give the order
  of the reads. A fault of any other single word of the first pass is caught
  only where that word holds the largest magnitude.
* The log across capture mode is shown cleared by the entry's reset. No log
  bit can be set in capture mode, because monitoring is not defined there.

8 Release 1.4, the 143.22 MHz grade
===================================

The grade's RTL, testbench, cases and model are those of release 1.3: the
grade's copy (``build/143/src``) is the release 1.3 copy with a
``design.json`` of its own (the grade's clocks, constraints and folder), and
its bench reads the release 1.3 copy's cases, as the locked bench text says.
The testbench is locked with the release 1.3 patches, and nothing in it was
changed for the grade. The function is the same cycle for cycle, so every
expectation of section 7 stands.

The grade's sign-off runs its function checks on the grade's copy: design,
bench (twelve runs), coverage, gate-level simulation of the grade's final
netlist and mutants. In the run grade_check they passed, with mutants 27 of
30 over all modules and 19 of 20 in control logic, the survivors of release
1.3's copy. The grade has no fault of its own, because its RTL and bench
are release 1.3's, whose configuration plants the four faults of section
7.4. The reset X check runs on the grade's RTL, synthesis and final
netlist (``make grade-reset-xcheck reset-xcheck-final VARIANT=143``), and the
scan shift through every chain on its final netlist.

What was not done for the grade: no new case was written, since the
function did not change; the throughput and latency figures of the bench
are in cycles and were not measured in time; and the correlation shape at
the grade's sample rate (73/128 of the peak at tap C +- 6, section 11.3 of
the specification) is a computation from the chip shape, not a bench
result.

9 Release 1.5, the compact derivative
=====================================

The derivative's RTL, testbench, cases and model are those of release 1.3:
its copy (``build/compact/src``) is the release 1.3 copy with a
``design.json`` of its own (its folder and flow settings), and its bench
reads the release 1.3 copy's cases, as the locked bench text says. Nothing
in the testbench was changed. The function and the periods are those of
release 1.3, so every expectation of section 7 stands, in cycles and in
time.

The derivative's sign-off runs its function checks on the derivative's
copy: design, bench (twelve runs), coverage, gate-level simulation of the
derivative's final netlist and mutants. The reset X check runs on its RTL,
synthesis and final netlist (``make compact-reset-xcheck reset-xcheck-final
VARIANT=compact``), and the scan shift through every chain on its final
netlist. The derivative has no fault of its own, because its RTL and bench
are release 1.3's, whose configuration plants the four faults of section
7.4.

The derivative adds checks of the layout, not of the function: the
derivative's targets and the pin windows in the floorplan check, whose
failing case cuts the core, closes the scan window, puts a pin edge 40 um
from a blank edge, turns a macro, moves a tap register, adds a plain flop
and routes signals on Metal1 to TopMetal2, each of which must fail
(``make compact-check-floorplan-fails``), and the tree levels, whose
comparison must refuse a report cut off in the middle of a line
(``make tree-levels-fails``).

What was not done for the derivative: no new case was written, since the
function did not change, and the mutant draw is that of release 1.3's copy,
so its survivors are the same.


10 Release 1.6, the single-port derivative
==========================================

10.1 Function checks
--------------------

The derivative's copy (``build/1p/src``) is the release 1.3 copy with the
capture port patch (``1p/rtl.patch``), and its bench is the locked release
1.3 bench with the release 1.3 cases, unchanged. Every expectation of
section 7 stands, in cycles and in time: the read of a capture bank still
takes four clk cycles from the FFT's request (specification, section 13.2),
so the workload run gives SNAP_CYCLES 4,657 and the alarm latency of
section 7 on the RTL, in the RTL's sampling order.

The derivative's sign-off runs its function checks on its copy: design,
bench (twelve runs), coverage, gate-level simulation of the synthesized and
final netlists in the netlists' sampling order, and mutants drawn from its
RTL. The reset X check runs on its RTL, synthesis and final netlist, and the
scan shift through every chain on its final netlist.

10.2 Capture port tests
-----------------------

The port is judged by its own tests, outside the locked bench, written from
section 13.2 of the specification. ``make 1p-port-order`` extends the
sampling order test of section 3.5 to the capture port's data path, with
the same two clock units for the RTL's and the netlists' order, and the
derivative's sign-off runs it beside ``make crossing-order``.

.. table:: Tests of the capture port

   ===========================  ==============================================================================
   Target                       Check
   ===========================  ==============================================================================
   ``1p-port-order``            One port, one bank and the clock unit. After the bank is filled, 576 reads in
                                stage-1 order and with gaps: the FFT's stand-in register must hold the word of
                                request k after shared edge 2k+4, the word register must not change at a shared
                                edge, and the macro must read once a request, only at a mid edge. Runs in the
                                RTL's order and in the netlists' order (the clock unit of commit eb723e5).
   ``1p-port-order-fails``      The port of review M-1, which loads its word at the shared edge, must fail in the
                                netlists' order (543 words of request k+1) and in the RTL's (575 word changes at
                                a shared edge), and the design's port fed the inverted phase bit must fail the
                                mid-edge read check (576 reads at shared edges).
   ``1p-port-conflict-fails``   A write forced at a shared edge while a request is held must fail the run
                                through ``a_port_conflict``.
   ``1p-port-word-fails``       The effect of sign-off's surviving mutant of the word register (bit 18 of every
                                word inverted at the FFT) must fail the order test (576 errors).
   ``1p-port-modes``            The whole derivative RTL, driven over AXI4-Lite through the mode changes that the
                                locked runs leave out, with the conflict assertion and its own monitor of each
                                bank's write and request: ENABLE cleared in every clk cycle across the capture's
                                last write of a snapshot (SNAPS 1 and 2), restarts as soon as the slave allows
                                (up to 1,038 refused enabling writes) and right after BUSY falls, HOLD set within
                                40 clk cycles of the point where the capture samples it, and HOLD set and cleared
                                around a tap close. A forced request during a capture must fail both checks.
   ===========================  ==============================================================================

No capture write and stage-1 read of one bank met in any run. The closest a
capture write came to the last stage-1 read of its bank was 8,318 clk
cycles, because BUSY stays set through the whole transform after a snapshot.

10.3 Listed misses and weaknesses
---------------------------------

- Clearing HOLD while ENABLE is set, after both the capture and the
  correlator had sampled it set, left releases 1.0 to 1.6 with BUSY 1 and
  HELD 0 until ENABLE was cleared. Release 1.8 takes the change of release
  1.7 into every level, and ``make 1p-port-modes`` runs the group of a
  cleared ``HOLD`` with the others and passes.
- Sign-off's mutant check draws 30 mutants over all modules and 20 in control
  logic from the derivative's RTL. The bench catches 26 of 30 and 19 of 20
  (bars 26 and 14). A new survivor inverts bit 18 of capture port 0's word
  register at its output: bit 2 of the real part of every sample of bank 0
  reaches the FFT inverted, and the bench, which judges the spectrum within a
  tolerance, does not see it. ``make 1p-port-word-fails`` shows that the
  order test catches that effect, which a mutant at the register's load
  gives. Section 11.5 explains why no port shows the mutant in the sampling
  order of sign-off's simulation. The other survivors are those of release
  1.3 (section 4.1).
- The capture port tests use the kit's behavioural SRAM model, whose read
  word changes in the same update as the registers on the macro's clock.
  The tests therefore check the order of the port's registers and not the
  macro's access time, which sign-off's timing judges.

11 Release 1.7, HOLD on the single-port derivative
==================================================

11.1 Function and checks
------------------------

Release 1.7 changes only the HOLD control of release 1.6 and moves ``ID``
to 0x53514D03. Each path still samples ``HOLD`` at its own boundary, and it
also stops there when the other path has already stopped. ``HELD`` rises
once both paths have stopped and every job has ended, whatever ``HOLD``
then reads, and stays until ``ENABLE`` is cleared. Once one path has
stopped, writes of ``HOLD`` change nothing until ``ENABLE`` is cleared.
This closes the listed miss of section 10.3.

The release's copy (``build/1p_eco/src``) is the release 1.6 copy with the
RTL patch and five test patches, applied in this order after it:
``eco/1p/model.patch``, ``eco/1p/make_cases.patch``, ``eco/1p/cases.patch``,
``eco/1p/bench.patch`` and ``eco/1p/xcheck.patch``. The model gains
``HoldControl`` and ``hold_stops``, which give the last interval of each
path from the boundaries and the ``HOLD`` writes, and a first tap interval
after an enable may be shorter than 2,400 samples, because no verdict is
pending at its close. The generator places every ``HOLD`` write at least
300 samples from every boundary, except in the sweeps, and takes the held
intervals from the model. The twelve runs stay, and the new cases are
added to ``review_cases``.

The bench gains one operation, shown below.

.. table:: Operation added for release 1.7

   ==================  ====  ======================================================================
   Operation           Code  Rule
   ==================  ====  ======================================================================
   HOLD pair           0x29  Waits for ``HELD``, then ``BUSY`` must read 0 and the pair of
                             ``SPEC_COUNT`` and ``TAP_COUNT`` must equal one of two given pairs.
                             On the last trial of a sweep both pairs must have been seen
   ==================  ====  ======================================================================

11.2 New cases
--------------

Every case below runs with ``SNAPS`` and ``EPOCHS`` at 1 on the clean code,
with the epoch strobes placed by the script and m0 at sample 1,000 of its
section. The capture samples ``HOLD`` at m0 + 10,240 i + 511 for spectrum
interval i. Each case starts by clearing ``ENABLE`` and waiting for ``BUSY``
to read 0, so every case also covers a restart from the state that the
previous one left. Held results are compared in full (``STATUS``,
``alarm``, both counts, ``SPEC_RESULT``, the tap job's registers and the
averages of the held set), and the bins as noted.

.. table:: HOLD cases of review_cases

   ====================================  ===============================  ==========  ================================
   Case                                  HOLD writes (samples from m0)    Closes at   Held spectrum and tap interval
   ====================================  ===============================  ==========  ================================
   Cleared after both samples, every     Set at enable, cleared at        3,000,      0 and 0, every bin of
   bin compared                          3,400                            5,600       capture bank 0 compared
   Written again after ``HELD``          Cleared, set and cleared         -           0 and 0, ``HELD`` stays
   Cleared between the samples,          Set at enable, cleared at 900    3,000 to    0 and 0
   capture first                                                          8,200
   Cleared between the samples,          Set at 2,400, cleared at         every       1 and 0
   correlator first                      3,400                            3,000
   Set and cleared before either         Set at 900, cleared at 1,500,    every       1 and 3, with the running
   sample                                set at 9,400                     3,000       state read after two closes
   Set after the capture's sample        Set at 900                       every       1 and 0
                                                                          3,000
   ``ENABLE`` cleared before ``HELD``    Set at enable, cleared at        3,000,      An enabling write refused while
   and a restart                         3,400, ``ENABLE`` cleared at     then from   the FFT runs, then 1 and 2 after
                                         3,800, ``HOLD`` set at 6,400     the         a restart with ``HOLD`` clear
                                         after the restart                restart
   ====================================  ===============================  ==========  ================================

Two sweeps clear ``HOLD`` in every clk cycle from the capture's last sample
to 24 clk cycles after it, with the correlator's first close one sample
after that sample in the first sweep and one sample before it in the
second. ``HOLD`` is set at the enable and set again at m0 + 1,000 in every
trial. A clear that lands before both samples lets both paths run on to
spectrum interval 1 and tap interval 1 (both counts 2), and a clear that
lands after either sample stops both at interval 0 (both counts 1). Any
other pair fails, and each sweep must show both pairs. In the copy the
first ten writes of each sweep land before both samples.

Both sweeps were seen to fail. With writes at 0 to 4 clk cycles only, each
sweep reports that it saw one outcome. With the release 1.6 RTL and with
``e17_corr_alone``, the second sweep ends held at ``SPEC_COUNT`` 1 and
``TAP_COUNT`` 2 in two trials (ops 2825 and 2839). The capture therefore
samples first inside the block in both sweeps, and ``e17_capture_alone``
passes them (section 11.6).

The watchdog of ``review_cases`` is raised from 200,000 to 1,500,000 clk
cycles for the 50 sweep trials.

11.3 Moved expectations
-----------------------

The expectations that release 1.7 moves are shown below. No other
expectation of release 1.6 was changed.

.. table:: Moved expectations

   ================================  ===================================  ===================================
   Where                             Release 1.6                          Release 1.7
   ================================  ===================================  ===================================
   40 reads of ``ID`` in the         0x53514D02                           0x53514D03
   cases, and the bench's own
   reads of ``ID``
   Reset X check, ``ID`` read        0x53514D02                           0x53514D03
   ``HOLD`` cleared after both       ``HELD`` 0 and ``BUSY`` 1 until      ``HELD`` 1 and ``BUSY`` 0 with both
   samples                           ``ENABLE`` is cleared                paths stopped (section 10.3)
   ``HOLD`` cleared between the      One path stops and the other runs    Both paths stop, ``HELD`` rises
   two samples                       on, ``HELD`` never rises
   ================================  ===================================  ===================================

After a ``HOLD`` write that follows the stop of a path, the bench reads
``CTRL`` under a mask of ``ENABLE`` and ``CODE``, because whether such a write
changes the ``HOLD`` bit that ``CTRL`` reads back is not specified.

11.4 Results
------------

All twelve runs pass on the copy in the four-state simulator
(``make 1p-eco-bench-sim``). The copy's model tests pass (41 tests), the
copy's generator writes exactly the copy's cases (``make
1p-eco-cases-check``), and the reset X check passes on the copy's RTL and
synthesis (``make 1p-eco-reset-xcheck``). The bench was also parsed by
Verilator in lint mode. Sign-off's function checks of the copy passed in
runs e17_signoff1 and release_1_7: bench 17 of 17 items, coverage, mutants 26 of 30 and 19
of 20 (the survivors of section 10.3), gatesim 24 of 24 items on both
netlists, and the three faults of the configuration.

Each new check was seen to fail on a bad input. ``review_cases`` was run
with the release 1.6 RTL and with each of the three faults of the copy's
sign-off configuration applied to a copy of the release 1.7 RTL. Each run
ends with ``BENCH FAIL`` and 20 errors. The first error on a ``HOLD`` case
is shown below.

.. table:: review_cases on faulty RTL

   =========================  ====  ==========================================================================
   RTL                        Op    First error on a HOLD case
   =========================  ====  ==========================================================================
   Release 1.6                2685  ``STATUS`` reads 0xD5, not ``HELD`` within 30,000 clk cycles (cleared
                                    after both samples)
   ``e17_held_reads_hold``    2685  As release 1.6
   ``e17_capture_alone``      3555  ``STATUS`` reads 0xD5, not ``HELD``, and ``SPEC_COUNT`` reads 3 against 2
                                    (correlator first)
   ``e17_corr_alone``         3430  ``STATUS`` reads 0xD5, not ``HELD``, and ``TAP_COUNT`` reads 3 against 1
                                    (capture first)
   =========================  ====  ==========================================================================

11.5 Word register mutant of capture port 0
-------------------------------------------

The survivor of section 10.3 inverts bit 18 of u_cap0_port's word register.
With the inversion placed at the register's load (bit 18 of the read word
inverted before it is stored), every sample of capture bank 0 reaches the
FFT with 4 added to its real part. Only bin 0 changes, because the
difference branch of every butterfly cancels the offset, so bin 0 of a held
spectrum from bank 0 is compared exactly. The first case of section 11.2
holds snapshot 0. With that mutant on a copy of the release 1.7 RTL,
``review_cases`` fails at its bin 0 read (op 2697, 0x000C6061 against
0x000C73B1), and it passes without it.

Sign-off's mutant inverts the register's output pin, whose value also feeds
the register's own hold path, so bit 18 toggles at every clk edge at which
the register does not load. In the order of the RTL the FFT takes the word
before the shared edge and sees bit 18 inverted. In an order that gives the
clk_div2 register the value from after the shared edge (section 3.5), as
sign-off's simulation of the mutant did, the toggle at that edge undoes the
inversion, so the FFT takes every word unchanged and no port shows the
mutant. The mutant therefore stays listed as a survivor of sign-off's draw.

11.6 Weaknesses
---------------

* The correlator's close one sample before the capture's last sample still
  reaches the block after the capture's sample, so neither sweep clears
  ``HOLD`` between a correlator sample and a capture sample one clk cycle
  later. Only the case a tap interval apart covers the correlator-first
  order, and that case alone catches ``e17_capture_alone``.
* The sweeps rest on the slave's write latency. The clear lands between the
  two samples only where their order inside the block leaves a gap, and
  the bench cannot tell a write that lands between them from one that lands
  after both, because the change makes both give the same outcome.
* ``CTRL.HOLD`` after a write that follows the stop of a path is not
  checked (section 11.3).
* The HOLD cases use the clean masks at snapshot phases for which they were
  not fitted, so their verdicts are taken from the model whatever they are,
  and the alarm is judged only where the results are read.
* Sign-off's mutant of u_cap0_port's word register is not caught in the
  sampling order of sign-off's mutant simulation (section 11.5).

12 Release 1.8
==============

Release 1.8 mends five faults in the RTL that every level shares (release
notes, section 14). Every level's copy is the release 1.3 copy with the
patches of ``fixes/series``, so the function checks of sections 7 and 11
run on every copy with the changes below. Each fault has a test that passes
on the release 1.8 copy and fails on the release 1.3 copy without the
patches (``build/prior13/src``), as shown below.

.. table:: Tests of the release 1.8 changes

   ======  ==============================  ====================================  ==========================
   Fault   Test                            Release 1.8 copy                      Release 1.3 copy
   ======  ==============================  ====================================  ==========================
   1, 2    ``make reset-race``             Every variant of every case passes    Every case fails
           (``reset-race-prior``)
   3       Six CODE cases in               Pass                                  Fail, set 0 wrong at taps
           ``review_cases``                                                      18 to 23 (section 12.2)
   4       ``make latency-48``             Worst 585 clk_div4 cycles, every      670 cycles, a 2,400-sample
           (``latency-48-prior``)          interval closes at its strobe         interval refused
   5       ``HOLD`` cases of release 1.7   Pass                                  ``HELD`` not set within
           in ``review_cases``                                                   30,000 clk cycles (op 2685)
   ======  ==============================  ====================================  ==========================

12.1 Reset races
----------------

No zero-delay simulation can place a reset inside the capture window of a
clock edge, because every flop then sees the clear at once. The testbench
``tests/reset_race_tb.sv`` therefore runs two copies of the block on the
same inputs. The reset of the first falls 100 ps before the chosen edge and
that of the second just after it, so at that edge every flop of the first
takes its D input after the clear and every flop of the second before it.
Just after the edge, chosen flops of the first copy are given the second
copy's values, and from then on only the first copy counts. A flop that an
active asynchronous clear holds is never given a value. The flops of the
AXI slave, the register file and the clock and reset unit are listed from
the copy's own RTL by ``tests/reset_race_flops.py`` at every run.

Each case measures its transfer's edges in a setup transfer and races every
one of them, from the handshake to the response. At each edge it runs the
variant in which every flop sees the reset at once, the variant that the
case names, and random mixes with fixed seeds (12 at the edge of the
request or answer, 4 or 12 at the others). The cases are below.

.. table:: Reset race cases

   ====  ===========================  =================================================  ==========================================
   Case  Reset and transfer           Named variant                                      Must hold afterwards
   ====  ===========================  =================================================  ==========================================
   1     aresetn during a write of    The request flops take the clear at bit 3 of the   ``SNAPS`` reads 5 or 1, ``CTRL`` reads 0,
         ``SNAPS`` = 5, low 8 aclk    held address and not at bit 2                      later transfers complete
         cycles
   2     rst_n during the answer of   Half the answer bits take each copy's value        SLVERR, or the core's whole answer where
         a read of ``SNAPS`` = 0xA5                                                      it came in the last clk cycle before
                                                                                         rst_n fell, never a mix
   3     rst_n during a write of      The state flop sees the ready flag low, the        SLVERR and nothing written, ``CTRL`` 0,
         ``CTRL`` = 1, low 20 clk     request flops see it high                          every later transfer answered
         cycles
   ====  ===========================  =================================================  ==========================================

Every response is counted against the transfers taken, so a response
without a transfer, a missing response, a stale write after the reset or a
later transfer not answered within 1,000 aclk cycles fails the case, and
every output of the slave must be low while aresetn is low. On the release
1.3 copy case 1 writes ``CTRL`` = 5 with the named variant, case 2 answers
OKAY with mixed data (0x0F from 0x5A and 0xA5), and case 3 leaves the
request up so that the read after the reset is never answered. At the
handshake edge the master counts a channel's handshake when the slave took
it. ``make reset-race-handshake`` runs the other model, in which the master
counts only the handshakes that the ports show, and requires the two views
to agree (section 13).

12.2 CODE in the enabling write
-------------------------------

Six cases at the end of ``review_cases`` write ``CTRL`` = 0x7 (``CODE`` 0
to 1) and 0x3 (1 to 0) in the enabling write, with the first strobe 2, 3
and 6 clk cycles after the write response, on random samples and random
chips whose components differ from m0 - 43 to m0 + 56. The bench times the
write so that its response falls on a given sample (``OP_WRITE_AT``). Each
case holds after a 3,000-sample interval and compares all 48 words of set 0
and every result register with the model, which already takes the chip of
the selected component for every addend, from before m0 too. With the chip
line of releases 1.0 to 1.7 (fault ``f18_code_at_entry`` of the 117.6 MHz
grade's configuration) set 0 is wrong at taps 18 to 23, 19 to 23 and 22 to
23 for the three offsets, in both directions.

12.3 Alarm latency at 48 taps
-----------------------------

Sign-off's bench runs at ``N_TAPS = 24``, where no case puts a spectrum
close inside a tap close's add passes, so ``make latency-48`` runs the same
bench with the block at 48 taps (``tests/sqm_tb_48.sv``) on cases that the
generator writes at run time (``--run latency``). A tap close is swept
against the following spectrum close, with ``ALARM_MASK`` keeping only the
tap verdict, and a spectrum close against a tap close with only the
spectrum verdict, each followed by a 2,400-sample interval. Every close is
watched by the bench, which fails a close whose alarm comes more than 600
clk_div4 cycles after its strobe or before the previous close has moved
the alarm. The worst points are shown below.

.. table:: Alarm latency at 48 taps, clk_div4 cycles from the close

   ========================================  ===============  ===============
   Sweep point                               Release 1.3      Release 1.8
   ========================================  ===============  ===============
   Tap close 413 clk before the spectrum's   584              585 (worst)
   Tap close 755 clk before the spectrum's   670 (worst)      406
   Spectrum close 414 clk after the tap's    267              578 (worst)
   Spectrum close 805 clk after the tap's    480              480
   ========================================  ===============  ===============

The tap sweep takes 41 points from 0 to 900 clk cycles, in single steps
where either release's job order turns, and the spectrum sweep 49 points
from -200 to 1,800. ``SNAP_CYCLES`` is checked, because the spectrum close
is placed from the FFT's 4,657 clk_div2 cycles.

12.4 Moved expectations
-----------------------

The answer's extra clk cycle moves the capture-mode latencies of the
interface specification (section 6) from 4 to 5 scan_clk cycles for a
register access and from 8 to 9 for a window word, in ``alarm_tap`` and
``divider_phase``. The release 1.7 patches move the ``ID`` reads of the
two-port copy's cases from 0x53514D02 to 0x53514D03 and the ``HOLD``
expectations of section 11.3. No other expectation of the release 1.3
copy changed.

12.5 Listed misses and weaknesses
---------------------------------

* The reset races cover one edge per run, the assertion of a reset only,
  and one read and two writes. A read's handshake edge under rst_n, both
  resets together, and releases are not raced. Each flop takes its old or
  its new value, so a glitch or metastability is not modelled, and the
  bench reads flops by name, so it runs on RTL only.
* The 48-tap sweeps use one interval length, one EPOCHS and one SNAPS, and
  single steps only where one of the two releases turns, so another job
  order could hide a worse point between grid points 50 clk apart. The
  spectrum close is placed from the FFT's timing, not seen at the ports.
* The CODE cases test three strobe offsets and one m0, not strobes
  between the address phase and the response.

13 Release 1.9
==============

Release 1.9 mends fault 6 (integration notes, section 17.6): the slave's
ready flag no longer falls straight from the rst_n pin, but takes the core's
ready flag through its two-stage synchronizer, which only the aclk reset
clears. The readies therefore change only just after aclk edges, and fall
at the second aclk edge after rst_n falls (interface specification,
section 2). Every level's copy takes the change as the last patch of
``fixes/series``. The tests below run on the release 1.9 copy and on the
release 1.8 copy (``build/prior18/src``, every patch but the ready flag's).

.. table:: Tests of the release 1.9 change

   ==================================  ====================================  ====================================
   Test                                Release 1.9 copy                      Release 1.8 copy
   ==================================  ====================================  ====================================
   ``make ready-edge``                 108 of 108 cases pass (also the       108 of 108 cases fail: a ready
   (``ready-edge-1p``,                 single-port copy)                     changes between aclk edges
   ``ready-edge-prior``)
   ``make reset-race-handshake``       14 of 14 variants pass, master and    14 of 14 variants fail, 10 with
   (``reset-race-handshake-prior``)    slave agree in every one              differing views
   ``make reset-race``                 Every variant of every case passes    Not run (release 1.3 copy: every
                                                                             case fails)
   Sign-off's bench, 12 runs           Pass on the two-port and single-      Pass
                                       port copies
   ==================================  ====================================  ====================================

13.1 Readies at aclk edges
--------------------------

``tests/ready_edge_tb.sv`` was written from the interface specification's
rule (section 2) and drives one copy of the block at its ports, with the
clocks of the bench (aclk toggled at clk rising edges). Each case resets
the block, writes ``ALARM_MASK`` = 2, presents a write of ``CTRL`` = 1, a
read of ``ALARM_MASK`` or no transfer 0.2 ns after an aclk rising edge, and
lets rst_n fall at one of 36 offsets into that aclk period: 0.25 to 16.75 ns
in steps of 0.5 ns, then 0.1 ns and 10 ps before the next edge. rst_n stays
low for 20 clk cycles and rises at a clk falling edge. Each case checks:

* every change of a ready falls in the time step of an aclk rising edge,
  while aresetn is high,
* every ready is low 0.2 ns after the second aclk edge after rst_n fell,
* a transfer taken at an edge while rst_n is low is answered SLVERR, read
  data 0,
* each response follows a transfer taken, and every transfer taken is
  answered,
* after the reset ``ALARM_MASK`` reads 0 and ``CTRL`` reads 0, or 1 where
  the write of ``CTRL`` was taken after the reset and answered OKAY.

On the release 1.9 copy every presented transfer is taken at the edge after
rst_n fell and answered SLVERR. On the release 1.8 copy every case fails on
the first check, and every transfer waits through the reset and is taken
after it.

13.2 Handshake race
-------------------

``make reset-race-handshake`` runs case 3 of the reset race (section 12.1)
at its handshake edge only, with the master counting the handshakes that
the ports show. The case now requires the write to be taken on both
channels at that edge, by master and slave alike, in every variant, and to
be answered SLVERR with ``CTRL`` left at 0. The slave's view
(``make reset-race``) requires the same, and the edge must leave the slave
with both channels taken in every variant. The release 1.8 copy fails every
variant: the ports show no handshake at the edge after rst_n fell, while the
slave took neither channel, one of them or both (10 of 14 variants with
views that differ), and three variants give a write response without a
write taken.

13.3 Weaknesses
---------------

* The ready-edge bench runs at zero delay: it shows when the readies change
  in the RTL, not the capture-window race at a flop, which only the reset
  race bench models, and that one flop by flop without metastability.
* The ready-edge sweep uses one aclk phase against clk, one write, one read
  and steps of 0.5 ns; aresetn is not swept, and both resets together are
  not raced.
* The 143.22 MHz grade and the compact derivative have the RTL of the
  117.6 MHz grade byte for byte and are not run separately.
