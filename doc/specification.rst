=====================================
Manakin-SQM signal quality monitor
=====================================

1 Design
========

Manakin-SQM watches the payload's own transmitted baseband for distorted
chip shapes. It correlates every sample against a delayed replica of the
transmitted code at ``N_TAPS`` complex taps, transforms periodic 512-sample
snapshots into an averaged power spectrum, and raises a registered alarm when
the correlation shape or the spectrum leaves the masks that software loads.
There is one monitor per payload chip.

The block is hardened as one flat level in IHP SG13G2. It runs at 117.6 MHz
(clk, 8.500 ns), which is 11.5 times the payload's 10.23 MHz reference, and
holds about 31,000 placed instances and eight SRAM macros. The port, register
and memory-window definitions are in the interface specification
(Manakin-SQM interface specification). This document is the plan: function,
arithmetic, clocks, resets, budgets, floorplan and clocking. It describes
release 1.9, whose six levels have one function, one register map and one
``ID`` and are built on four layouts (section 15): the 117.6 MHz grade
(levels ``manakin_sqm`` and ``manakin_sqm_eco``), the 143.22 MHz grade
(``manakin_sqm_143``, clk 6.982 ns) for the same slot of the chip
(section 11), the compact derivative (``manakin_sqm_compact``, section 12)
and the derivative with single-port capture banks (``manakin_sqm_1p`` and
``manakin_sqm_1p_eco``, section 13). Sections 2 to 10 describe the
117.6 MHz grade.

The units below are one SystemVerilog module each (or a small group).

.. table:: Units

   ===============  ========================  ==================================================================
   Unit             Clock                     Function
   ===============  ========================  ==================================================================
   ``sqm_tap``      clk                       Registers the sample tap at the west edge, delays samples and chips
   ``sqm_corr``     clk, add pass clk_div2    ``N_TAPS`` complex taps, dumps, holding banks, add passes into u_avg
   ``sqm_capture``  clk                       Writes 512-sample snapshots into the capture banks (port A)
   ``sqm_fft``      clk_div2                  512-point radix-2 FFT over the capture and working banks
   ``sqm_specavg``  clk_div2                  Bin power of the last FFT stage, accumulated into u_spec
   ``sqm_metric``   clk_div4, reads clk_div2  Spectrum scan, tap scaling, CORDIC, metrics, mask checks, verdicts
   ``sqm_regs``     clk                       Register file and memory-window agent behind the AXI slave
   ``sqm_axi``      aclk                      AXI4-Lite slave
   ``sqm_clkrst``   all                       Dividers, scan clock muxes, reset synchronizers, phase counter
   ===============  ========================  ==================================================================

``N_TAPS`` is the sizing parameter, even, between 24 and 48. It is set at the
first synthesis to bring the block nearest 31,000 instances (section 10). The
centre tap is ``C = N_TAPS / 2``.

2 Operation
===========

2.1 Sample tap
--------------

One sample arrives on every clk cycle, without gaps: ``tap_i`` and ``tap_q``
(12-bit two's complement), the chips of two code components (``tap_chip_a``,
``tap_chip_b``) and ``tap_epoch``. A chip bit of 0 stands for +1 and a chip
bit of 1 for -1. ``tap_epoch`` is high for one cycle, with the first sample of
a code epoch. The generator presents each sample together with the chip that
modulated it, so a clean signal has ``I[m] = A * (1 - 2 * chip[m])`` at sample
index ``m`` on the ports.

The tap is registered in the first flops behind the west pins. Sample indices
below always count at the ports.

2.2 Monitoring start and stop
-----------------------------

Monitoring runs while ``CTRL.ENABLE`` is 1. It begins at the first
``tap_epoch`` sample after the enabling write. That sample, index ``m0``, is
the first sample of tap interval 0 and of snapshot 0. An epoch strobe that
arrives from the cycle in which the slave takes the enabling write's address
to the cycle in which its write response is presented may or may not start
monitoring. The first strobe after that cycle always starts it, if no earlier
one did.

Clearing ``ENABLE`` stops new snapshots and new dumps at once, and drops a
snapshot that is still being captured. Processing that has already started
(an FFT, an add pass, a verdict) completes, and ``STATUS.BUSY`` falls when it
has. A spectrum interval whose last snapshot was captured before ``ENABLE``
was cleared therefore still closes and gets its verdict, which can change
``alarm`` after monitoring has stopped. The open tap interval, and a spectrum
interval whose last snapshot was not captured, are abandoned. The result
registers of closed intervals, the verdicts and ``alarm`` then keep their
values until the next enable, except that ``alarm`` still follows writes to
``ALARM_MASK`` (section 2.9). In the windows, the average set of the last
closed tap interval (set ``TAP_SET`` once ``TAP_VALID`` is 1) is kept, and the
abandoned interval's set holds the sums of that interval's dumps once it has
made one. The spectrum bank holds the sums of the snapshots transformed since
the last spectrum close, and still holds the closed spectrum if none was. Only
``HOLD`` keeps a closed spectrum together with both average sets.

Setting ``ENABLE`` (0 to 1) clears the verdicts, the alarm, the interval
counters, ``TAP_SET``, ``TAP_VALID`` and ``SPEC_VALID`` in ``STATUS``, and the
figures of ``SNAP_CYCLES`` and ``LATENCY``, and starts new intervals with tap
set 0 and a fresh spectrum. It leaves ``ALARM_MASK`` and ``ALARM_LOG`` as they
are.

With ``CTRL.HOLD`` set, the capture takes no snapshot after the last snapshot
of the current spectrum interval, and the correlator opens no new tap interval
after the next tap close. The capture samples ``HOLD`` ``C + 2`` clk cycles
after the last sample of an interval's last snapshot is at the ports, and the
correlator samples ``HOLD`` and whether the previous tap verdict is formed
``C + 2`` cycles after each strobe that can close a tap interval (section
2.4). Both read ``ENABLE`` one cycle earlier. A write to ``CTRL`` acts after
the slave has taken it and before its response. A ``HOLD`` written after the
capture's sample, while the last snapshot is still being transformed, holds
the next spectrum interval instead. The hold is committed by its first
sample. A path also stops at its boundary when the other path has already
stopped, whatever ``HOLD`` then reads, so a write of ``HOLD`` while enabled
takes effect at the next sample of either path, and once one path has
stopped, writes of ``HOLD`` change nothing until ``ENABLE`` is cleared (section
14). Once both paths have stopped and both verdicts are formed,
``STATUS.HELD`` rises, whatever ``HOLD`` then reads, and every result stays
unchanged until software clears ``ENABLE``. The alarm still follows writes to ``ALARM_MASK``. This gives software unlimited time to read
the spectrum and the averages of one interval pair. To restart, software
writes ``ENABLE`` = 0, waits for ``STATUS.BUSY`` to read 0, and writes
``ENABLE`` = 1. A write that sets ``ENABLE`` while the work of the last enable
still runs gets SLVERR and changes nothing, because its first snapshot could
otherwise overtake a snapshot that the FFT has not yet taken and overwrite a
capture bank that it still reads.

2.3 Correlator
--------------

Each tap ``k`` (0 to ``N_TAPS - 1``) correlates the sample delayed by ``C``
with the chip delayed by ``k``, using the code component that ``CTRL.CODE``
selects (0: ``tap_chip_a``, 1: ``tap_chip_b``). In port indices, the addend of
tap ``k`` for sample ``m`` is

.. code-block:: text

   s[k][m]   = 1 - 2 * chip[m + C - k]
   add_I[k]  = s[k][m] * I[m]
   add_Q[k]  = s[k][m] * Q[m]

so a clean signal peaks at tap ``C``. Taps below ``C`` see the replica early
and taps above ``C`` late. Note that tap ``k`` of sample ``m`` uses a chip that
arrives ``C - k`` samples after the sample, so the bank works on a sample
stream delayed by ``C`` cycles.

Each tap holds two 24-bit accumulators, I and Q. The sample passes one
register that all taps share, and the replica chip line runs one flop longer,
so that tap ``k`` takes its chip one stage further down the line and the
chip arrives together with the sample that it belonged to one cycle earlier.
Restart and dumps are registered in each tap and arrive with them. The
restart register stays in the tap, because the accumulate loop starts there.
In the loop's clk cycle a tap inverts the sample with its chip and adds it,
with the chip as carry in, to the accumulator: one 24-bit add with carry in
after the conditional inversion. Samples, chips, restarts and dumps keep
their alignment, so every accumulator takes exactly the addends above. A
24-bit accumulator holds 4,095 full-scale addends (4,096 x 2,048 is one more
than its largest value).

The two code components run down chip lines of their own in ``sqm_tap``,
``N_TAPS - 1`` flops each, and the replica chip line is reloaded from the line
that ``CODE`` selects in every clk cycle. Every addend of an interval
therefore uses the chip of the selected component. This holds when the
enabling write changes ``CODE`` too, although the late taps (``k > C``) of the
first interval then take chips that reached the ports before that write.

A dump copies all accumulators into a holding bank in one cycle and restarts
them with the current addend, so no sample is lost. There are two holding
banks. A dump falls due:

* at the epoch strobe that closes a tap interval (section 2.4), always on
  time, and
* 3,072 samples after the last dump (a count dump).

A count dump that falls due while both holding banks are busy waits one cycle
at a time, and the accumulators keep adding. An add pass takes at most
``8 * N_TAPS + 16`` clk cycles (400 at 48 taps), so an accumulator never holds
more than 3,072 + 2 x 400 = 3,872 addends. The closing dump always finds a
free bank, because a count dump is at least 3,072 samples after any other dump
and the next close is refused until the previous interval's verdict is formed.

Each holding bank is added into the averages in u_avg by a read-modify-write
add pass on clk_div2, one 64-bit word per two clk_div2 cycles, in dump order.
A dump belongs to the set that is open at its dump cycle, and its add pass
finishes in that set. The first dump into a set writes its words instead of
adding them, so no clearing pass is needed.

An average is the 64-bit two's complement sum of a tap's addends over every
sample of its interval. Dumps only partition that sum, so the averages do not
depend on when count dumps fall.

2.4 Tap intervals
-----------------

A tap interval is a whole number of code epochs, ``EPOCHS`` (1 to 255; 0 acts
as 1). Interval ``j`` holds the samples from its opening epoch strobe up to,
but not including, its closing strobe, and is added into set ``j mod 2``.
Closing an interval at an epoch strobe keeps the code's correlation side lobes
the same in every interval, so a clean signal gives the same shape metrics in
every interval.

The strobe that ends the ``EPOCHS``-th epoch closes the interval, provided the
verdict of the previous tap interval has been formed. Otherwise the interval
goes on and closes at the first strobe after that verdict. The verdict is
formed within 600 clk_div4 cycles (2,400 clk cycles) of a close, so an
interval of at least 2,400 samples always closes after exactly ``EPOCHS``
epochs.

The closing strobe forces a dump into the closing set and opens the other set.
The tap path of the metric engine starts once every add pass into the closed
set has finished, at most two passes after the close. The closed set is not
written again until it is reopened two intervals later, and the metric engine
has finished with it by then.

2.5 Capture and snapshots
-------------------------

Snapshot ``n`` holds the 512 consecutive samples from index
``m0 + 10,240 n``. It is written into capture bank ``n mod 2`` (u_cap0 or
u_cap1) through port A on clk, sample ``i`` of the snapshot at word ``i``. The
word holds the samples multiplied by 8, as 16-bit two's complement:

.. code-block:: text

   word[31:16] = 8 * I      word[15:0] = 8 * Q

The FFT reads the bank through port B once the snapshot is complete. The next
snapshot goes into the other bank, and the bank is written again 20,480 clk
cycles after its snapshot began, long after stage 1 has read it.

2.6 FFT
-------

The FFT is a 512-point radix-2 decimation-in-frequency transform with a fixed
scaling of one half per stage. It works on 16-bit I and Q packed in 32-bit
words (I in the upper half). Each working bank is single-port, so a butterfly
takes two clk_div2 cycles. Stage 1 reads the capture bank and writes WORK0
(u_work0), and the stages then alternate between WORK0 and WORK1, so that
stage 8 writes WORK1 and stage 9 reads it. The outputs of stage 9 go to the
spectrum averager and are not stored.

Stage ``s`` (1 to 9) has a span ``h = 256 / 2^(s-1)``. Its 256 butterflies
take the pairs ``a = 2h * g + j`` and ``b = a + h`` for ``j`` from 0 to
``h - 1``, with twiddle index ``t = j * 2^(s-1)`` (0 to 255). With
``W[t]`` the twiddle word, ``Wr`` its upper and ``Wi`` its lower half, and
``>>>`` an arithmetic shift (rounding toward minus infinity):

.. code-block:: text

   out[a].re = (x[a].re + x[b].re) >>> 1
   out[a].im = (x[a].im + x[b].im) >>> 1
   dr = x[a].re - x[b].re        di = x[a].im - x[b].im        (17 bits)
   out[b].re = (dr * Wr - di * Wi) >>> 16
   out[b].im = (dr * Wi + di * Wr) >>> 16

The twiddle table in u_twid is loaded over AXI. For the transform to be a DFT,
word ``t`` must hold ``round(32767 * cos(2 pi t / 512))`` in its upper half and
``round(-32767 * sin(2 pi t / 512))`` in its lower half. With samples of 12
bits scaled by 8, no magnitude exceeds 16,384 x sqrt(2) at any stage, so every
result fits in 16 bits without saturation. Every stage result keeps its 16 low
bits, so another table can wrap.

Stage 9 output index ``p`` is frequency bin ``bitreverse9(p)``.

2.7 Spectrum averager
---------------------

For each output of stage 9, the averager forms the bin power
``P = re^2 + im^2`` (32 bits, unsigned) and accumulates it into word ``bin``
of u_spec, saturating at 2^32 - 1. It reads port A and writes port B of the
spectrum bank in the same clk_div2 cycle, one bin a cycle. The first snapshot
of a spectrum interval writes its bins instead of adding them.

A spectrum interval is ``SNAPS`` snapshots (1 to 255; 0 acts as 1). It closes
when the averager writes the last bin of its last snapshot, within 10,240 clk
cycles of the last sample of that snapshot at the ports. The next
snapshot's stage 9 is at least 4,608 clk_div2 cycles away, so the closed
spectrum stays still while the metric engine scans it. Without ``HOLD`` the
next interval overwrites it then.

2.8 Metric engine
-----------------

The metric engine runs on clk_div4. It has two jobs, the spectrum job after
each spectrum close and the tap job after each tap close. They share the mask
bank, so one job runs at a time.

**Spectrum job.** The engine reads two bins a clk_div4 cycle from u_spec (read
at clk_div2 by its own clk_div2 reader) and one mask word for them. For each
bin it forms an 8-bit logarithm of the power:

.. code-block:: text

   P = 0 or 1:  L = 0
   otherwise:   e = floor(log2 P)             (0 to 31)
                f = floor(P * 8 / 2^e) - 8    (the three bits after the leading one)
                L = 8 * e + f                 (0 to 255)

Mask word ``w`` (0 to 255) holds the bounds of bins ``2w`` and ``2w + 1``. A
bin fails when ``L < lower`` or ``L > upper``. The spectrum verdict is set
when any bin fails. ``SPEC_RESULT`` gives the number of failing bins and the
lowest failing bin.

**Tap job.** The engine reads the closed set twice from u_avg, one 64-bit word
a clk_div4 cycle. The first pass finds the largest magnitude ``M`` of the
``2 * N_TAPS`` averages and the common shift

.. code-block:: text

   s = max(0, bitlength(M) - 15)       bitlength(0) = 0

where ``bitlength(M)`` is the smallest ``b`` with ``M < 2^b``. The second pass
feeds ``x = I_avg >>> s`` and ``y = Q_avg >>> s``, both within 16-bit range,
through a pipelined CORDIC in vectoring mode, one tap a cycle.

The CORDIC follows the vectoring ("bakåtrotation") equations 2.10 and 2.11 of
Implementering av FIR filter samt CORDIC algoritm på XSA-50, section 2.1, with
the initial rotation by plus or minus pi/2 of its section 2.2. Angles are
16-bit binary angles (65,536 units a turn). Widths and rounding are fixed as
below, with ``X`` and ``Y`` 20-bit signed and ``Z`` 16-bit modulo 2^16:

.. code-block:: text

   x >= 0:          X = 4x,   Y = 4y,   Z = 0
   x < 0, y >= 0:   X = 4y,   Y = -4x,  Z = 16384
   x < 0, y < 0:    X = -4y,  Y = 4x,   Z = -16384
   for i = 0 to 15:
     Y < 0:   X, Y, Z = X - (Y >>> i), Y + (X >>> i), Z - A[i]
     Y >= 0:  X, Y, Z = X + (Y >>> i), Y - (X >>> i), Z + A[i]
   magnitude = X >>> 2      phase = Z
   A = 8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1 1 0

The magnitude carries the CORDIC gain of about 1.647, which cancels in the
ratios below. The rotation-direction signal of each stage drives all 36 bits
of its X and Y adders and its Z adder, so each stage's direction is registered
with its operands.

With ``mag[k]`` and ``ph[k]`` the results and ``P = mag[C]`` the peak, tap
``k`` is checked against mask word ``256 + k``, whose fields are ``lower``,
``upper``, ``sym`` (each a ratio in units of 1/128 of the peak) and ``phase``
(units of 256 angle units):

.. code-block:: text

   shape fails      when 128 * mag[k] < lower * P  or  128 * mag[k] > upper * P
   symmetry fails   for k > C and m = 2C - k >= 0, when 128 * |mag[k] - mag[m]| > sym * P
   phase fails      when |ph[k] - ph[C]| > 256 * phase   (difference taken modulo 2^16, as signed)

A tap fails when any of its checks fails. ``TAP_FAIL`` holds one bit a tap and
the tap verdict is set when any tap fails. ``TAP_SCALE``, ``PEAK_MAG`` and
``PEAK_PHASE`` give ``s``, ``mag[C]`` and ``ph[C]``.

**Job order.** A job starts in the clk_div4 cycle after the engine goes
idle, and the tap job only once every add pass into its set has finished.
When both closes have been noticed, the order is as follows:

* A tap job whose add passes have finished goes first.
* While the add passes still run, the spectrum job starts if the tap job's
  wait, counted as ``LATENCY`` counts it (section 6), is below the window
  ``SPEC_WINDOW = 2 * N_TAPS + 3`` clk_div4 cycles. Once the wait has reached
  the window, the spectrum job waits for the tap job, and the engine stays
  idle until the add passes have finished.

The spectrum job thus uses the first part of the add passes, and the window
bounds how long it can hold back the tap job. It is set so that the worst
latencies of the two verdicts are level (section 6).

**Clock gates.** The engine works for about a quarter of each interval, so
three clock gates (sg13g2_slgcp_1 behind the ``sqm_clkgate`` wrapper, test
enable on ``scan_en``) stop clk_div4 to the registers that stand still
between jobs. A gate's enable is 1 in every cycle in which a register behind
it takes a new value.

.. table:: Clock gates of the metric engine

   ================  ======================================  ===================================
   Gate              Registers                               Enable
   ================  ======================================  ===================================
   ``u_cordic``      The 17 CORDIC stages and their valid    The input's valid, or a valid
                     bits                                    result in any stage, the last one
                                                             included
   ``u_spec_gate``   The bin pair and the three bin levels   The spectrum job is busy
   ``u_tap_gate``    The word of the tap job                 The tap job is busy
   ================  ======================================  ===================================

The CORDIC stages advance while a result is in flight and hold otherwise. A
valid result moves through them exactly as through a free-running pipeline,
and a stage without a valid result is never read. A reader changes its data
only within a job of its own, which is busy from the edge that starts the
reader until after its last level or result, so the other two gates never
shut while a new value waits; assertions in the RTL check this in every
simulation. Every other register of the engine runs free: the close notices,
the job control, the counters and the results and figures that enabling
clears (the verdicts, ``SPEC_RESULT``, ``TAP_FAIL``, ``TAP_SCALE``,
``PEAK_MAG``, ``PEAK_PHASE``, ``LATENCY``), so that a close is noticed and
enabling clears them whatever the gates do.

2.9 Alarm
---------

``alarm`` is a flop on clk. Each verdict is replaced when its job ends, and
the alarm flop loads the OR of the latest spectrum verdict and the latest tap
verdict, less those that ``ALARM_MASK`` keeps off:

.. code-block:: text

   spec_term = spec_fail & ~ALARM_MASK.SPEC
   tap_term  = tap_fail  & ~ALARM_MASK.TAP
   alarm     <= spec_term | tap_term

The alarm is cleared by rst_n, and by the write that sets ``ENABLE`` before
that write's response. It then stays clear for 32 clk cycles, while the units
in the divided domains clear their results, and loads as above after that.
``STATUS.SPEC_FAIL`` and ``STATUS.TAP_FAIL`` give the verdicts themselves
whatever the mask holds, and ``STATUS.ALARM`` gives the port.

An interval that fails once drives the alarm until the next verdict of its
kind, so software that polls ``STATUS`` between verdicts can miss it.
``ALARM_LOG`` keeps one bit for each verdict. A log bit is set in every clk
cycle in which the alarm flop loads 1 with that verdict's term at 1, so a
clear bit rises in the same cycle as an alarm that its verdict raises, and a
masked verdict sets nothing. Writing 1 to a log bit clears it. In a cycle in
which the bit is also set, the set wins, so no rise is lost. While the alarm
stands on that verdict the bit is set in every cycle, so it reads 1 again
after a clear.

``ALARM_MASK`` keeps one kind of verdict off the alarm and out of the log,
for example while software refits that kind's masks. It can be written at
any time, enabled or not and busy or not, and acts at the alarm flop's next
load. Setting a mask bit therefore lowers an alarm that stands on that
verdict alone, and clearing it raises the alarm again if the latest verdict
of that kind still fails.

Both registers are on clk beside ``CTRL``
(interface specification, section 3) and are cleared by rst_n alone. The
enabling write, ``HOLD`` and aresetn leave them as they are, so the log
survives a restart. Capture mode is entered and left through rst_n
(section 4.4), which clears them as it clears every register.

3 Memories
==========

The eight macros are the kit's, each behind a wrapper module that ties
``A_DLY`` and ``B_DLY`` to 1 and the BIST inputs off. Each port has exactly one
clock.

.. table:: Memories

   ==============  ================================  =========================  =====================================
   Instance        Macro                             Port clocks                Contents
   ==============  ================================  =========================  =====================================
   u_cap0, u_cap1  RM_IHPSG13_2P_512x32_c2_bm_bist   A write clk, B read div2   Snapshots, alternating
   u_work0/1       RM_IHPSG13_1P_512x32_c2_bm_bist   clk_div2                   FFT working banks
   u_twid          RM_IHPSG13_1P_256x32_c2_bm_bist   clk_div2                   Twiddles, loaded over AXI
   u_spec          RM_IHPSG13_2P_512x32_c2_bm_bist   A read, B write clk_div2   Bin power sums
   u_mask          RM_IHPSG13_1P_512x32_c2_bm_bist   clk_div4                   Spectrum masks (0-255), tap masks
   u_avg           RM_IHPSG13_1P_256x64_c2_bm_bist   clk_div2                   Tap averages, two sets
   ==============  ================================  =========================  =====================================

Average ``(set, tap, component)`` is word ``128 * set + 2 * tap + component``
of u_avg, component 0 for I and 1 for Q. The spectrum bank is two-port because
the fused last stage reads and writes it in every clk_div2 cycle. A
single-port bank would need a separate accumulation pass of 1,024 cycles,
which does not fit the snapshot budget (section 6).

The macros' access time at the slow corner is 5.2 ns (256x64) to 6.6 ns
(2P 512x32), so every read data bus is registered before any logic. The u_avg
port serves add passes first, then the metric engine, then the register
agent. Every other shared port is arbitrated the same way, unit first and
register agent last. The register agent is only granted a memory while the
block is idle (interface specification, section 4), so it never waits.

rst_n may cut a clock pulse or change an address at a macro's clock edge, so
the contents of every SRAM are undefined after rst_n. Software must reload the
twiddles and masks after every rst_n before it enables monitoring.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The clocks are named as in the first column, in the SDC as well.

.. table:: Clocks

   ==========  ======================  =========  ==========================================================  =========
   Clock       Source                  Period     Contents                                                    Insertion
   ==========  ======================  =========  ==========================================================  =========
   clk         port ``clk``, west      8.500 ns   Tap, correlator, capture, registers, alarm, divider         2.7 ns
   clk_div2    divider of clk          17.000 ns  FFT, averager, add passes, five macros                      3.2 ns
   clk_div4    divider of clk          34.000 ns  Metric engine, mask bank                                    3.2 ns
   aclk        port ``aclk``, north    17.000 ns  AXI4-Lite slave                                             skew 0.6
   scan_clk    port ``scan_clk``       40 ns      Every chain, shift mode only                                none
   ==========  ======================  =========  ==========================================================  =========

The divider is two flops on clk, placed beside the clk root. The clk_div2 flop
toggles on every clk edge, and the clk_div4 flop toggles on the edges where
the clk_div2 flop rises, so both divided clocks come straight from flops and
clk_div4 rises only together with clk_div2. Each is followed by its scan clock
mux. The divider flops drive only the muxes and each other. Logic on clk that
needs the divided clocks' phase reads a two-bit phase counter on the main clk
tree, released by the same reset, which counts in step with the divider. With
``p`` the phase after ``n`` clk edges since release (``p = n mod 4``), the
divider holds ``div2 = p[0]`` and ``div4 = p[0] XOR p[1]``. Both divided clocks
therefore rise together on the first clk rising edge after release, as the
generated clocks in the SDC assume.

Every crossing among clk, clk_div2, clk_div4 and aclk is a timed synchronous
path over the shortest edge pair (8.5 ns between clk and any other). Crossing
logic is register to register. A handshake between a fast and a slow domain
holds the request until the slow side acknowledges it. The AXI slave exchanges
requests only with the register file on clk, and no path joins aclk to
clk_div2 or clk_div4. The function therefore does not depend on which parity
of clk edges the divided clocks take relative to aclk, after a reset of either
kind or after shift mode. aclk only needs to be synchronous 2:1 with clk, with
its rising edges on clk's rising edges.

4.2 Resets
----------

Both resets assert asynchronously and are released through a two-stage
synchronizer on their own clock. The synchronized rst_n releases the divider
and the clk domain, and then the clk_div2 and clk_div4 domains through their
own two-stage synchronizers once their clocks run.

.. table:: Resets

   =========  ===============  =======================================  =======================================================
   Reset      Synchronized on  Clears                                   Effect alone
   =========  ===============  =======================================  =======================================================
   rst_n      clk              Divider, clk, clk_div2, clk_div4 logic,  Monitoring stops. The AXI slave stays alive, answers
                               configuration, verdicts, alarm, alarm    SLVERR to transfers that it takes before its readies
                               mask and log                             fall and to accepted ones that had not completed in
                                                                        the core, and accepts none after that while the core
                                                                        is in reset. SRAM contents become undefined.
   aresetn    aclk             AXI slave only                           Configuration and monitoring continue. A transfer in
                                                                        flight is dropped whole or completed whole in the core
   =========  ===============  =======================================  =======================================================

The flops that carry a request, its address and data, or an answer across
the aclk to clk boundary are cleared synchronously, from the reset registered
on their own clock, and so are the AXI slave's holding flops and transfer
state, which feed the request. All of them change only at timed clock edges,
however a reset meets the clock, so neither side is ever shown a request or
an answer with a partly cleared payload. Of the slave, only the response
channels and the ready flag fall at once with aresetn. The ready flag is the
core's ready flag taken into aclk through a two-stage synchronizer that
aresetn alone clears, so after rst_n falls it falls at the second aclk edge
(the third where rst_n falls inside the capture window of the first), always
just after an edge, and the master and the slave see every handshake alike.
The request flag alone reads it, so the slave and the register file always
agree whether a request was sent. A transfer that the slave takes after
rst_n fell goes out as a request that the core, in reset, does not take; the
slave withdraws it once the flag is low and answers SLVERR. The register
file forms an answer from flops that rst_n clears at once, so the answer
waits one clk cycle before it crosses, and an answer whose ready flag falls
in that cycle goes out as SLVERR.

The core is ready, and the AXI slave accepts transfers again, when the clk
domain has counted 16 cycles after the release of its synchronized reset and
the ready flag has passed a two-stage synchronizer on aclk. Only the aclk
reset clears that synchronizer, so the slave stops accepting transfers at
most three aclk edges after rst_n falls, in every mode in which rst_n acts
(section 4.4). The minimum
lengths below cover every clock, pipeline and handshake that each reset must
clear.

.. table:: Minimum reset lengths

   =========  ===================  ==========================================================================
   Reset      Minimum low time     Derivation
   =========  ===================  ==========================================================================
   rst_n      16 clk cycles        The fully synchronous reset that clears the crossing flops on clk takes
                                   two clk edges to assert and must hold for one more. The slave's readies
                                   fall within three aclk edges (6 clk) and it withdraws an open request at
                                   the edge after (8 clk), well before the core takes requests again 16 clk
                                   cycles after release. Margin covers the divided
                                   domains' synchronizers, which need two edges of their own clocks.
   aresetn    4 aclk cycles        The synchronizer asserts at once. The synchronously cleared holding, state
                                   and request flops take the reset registered through two stages at the
                                   third aclk edge, and one more edge gives margin.
   =========  ===================  ==========================================================================

A reset shorter than its minimum is outside the specification.

4.3 Modes
---------

There are two timed modes, and these names are used in the SDC files and in
sign-off. The capture cycles of a scan test form a third mode, which is
defined here and in the interface specification but has no SDC of its own.

.. table:: Modes

   =======  =========  =======  ===============================================================
   Mode     scan_mode  scan_en  Clocks
   =======  =========  =======  ===============================================================
   func     0          0        clk, clk_div2, clk_div4, aclk
   shift    1          1        scan_clk on every domain, dividers held, internal resets released
   capture  1          0        As shift, and every register takes its functional next state
   =======  =========  =======  ===============================================================

The top holds ``scan_clk`` and ``scan_in`` low in functional mode, and stops
``clk`` and ``aclk`` low in shift and capture modes. In shift mode every port
is timed against scan_clk, with 10 ns of input and output delay.

4.4 Scan capture
----------------

With ``scan_mode`` high, the four clock muxes select scan_clk, so clk,
clk_div2, clk_div4 and aclk are all the same clock and every register of the
block takes its data on the rising edge of scan_clk. The divider flops and
the phase counter hold their values. The internal resets of all four domains
are released, because each is the OR of ``scan_mode`` and its synchronized
reset, so ``rst_n`` and ``aresetn`` act only on the synchronizers' own flops
and have no effect at the ports. Every clock gate, of the holding banks and
of the metric engine, follows its enable, since its test enable is
``scan_en``, which is low in capture. A gated register therefore takes the
next state of the gated design: its functional next state at an edge whose
gate enable is 1, and its own value while the enable is 0. A scan pattern
that loads an idle metric engine with arbitrary CORDIC stages and clear valid
bits keeps them through a capture pulse, as it keeps a holding bank whose
dump flag is clear.

With ``scan_en`` low as well, the block therefore runs its functional logic
with all four domains on one clock. Every handshake between domains holds its
request until the other side acknowledges it (section 4.1), so register and
memory-window transfers complete at this 1:1 ratio, each in a fixed number of
scan_clk cycles that the interface specification gives. Monitoring is not
defined in capture mode, because its budgets assume the divided clocks, and
``CTRL.ENABLE`` must stay 0.

A change of ``scan_mode`` releases or asserts every internal reset and
switches every clock root, so it is made only while every clock is stopped
low. The mode is entered from reset and left into reset, as follows.

#. Assert ``rst_n`` and ``aresetn``, with clk and aclk running, for at least
   their minimum lengths (section 4.2).
#. Stop clk and aclk low. ``scan_clk`` is already low.
#. Raise ``scan_mode`` with ``scan_en`` low. The internal resets release with
   no clock running, so no register sees a release at a clock edge.
#. Run scan_clk. The clk domain counts its 16 ready cycles on scan_clk, and
   the slave accepts transfers once the ready flag has crossed (interface
   specification, section 6).
#. To leave, stop scan_clk low, assert ``rst_n`` and ``aresetn``, and lower
   ``scan_mode``. The internal resets assert at once, with no clock running.
#. Start clk and aclk and release the resets after their minimum lengths.
   SRAM contents are undefined after the reset, as after any rst_n.

5 Scan
======

Scan uses eight chains of balanced length on scan_clk, from ``scan_in[i]`` to
``scan_out[i]``. Flops are replaced by scan flops after the floorplan and
stitched by placement after global placement. The scan ports stand in the RTL,
with ``scan_out`` tied low until the chains are stitched. The layout drives
each ``scan_out`` from the last flop of its chain through an AND gate with
``scan_mode``, so the scan outputs stay low in functional mode as they do in
the RTL. In shift mode the
scan inputs have an input delay of 10 ns and the scan outputs an output delay
of 10 ns against scan_clk.

The following flops are left out of the chains:

* the two divider flops, because a scan path through them would clock the
  divided trees from data, and the divider holds in shift mode anyway, and
* the first stage of each reset synchronizer, because it samples an
  asynchronous input and must stay a plain synchronizer.

A lockup latch (sg13g2_dllrq_1) joins two flops on different functional
trees, and no chain ends on a synchronizer's first stage. Clock gates are
sg13g2_slgcp_1 behind a wrapper, with the test enable on scan_en.

6 Throughput and latency
========================

A snapshot is taken every 5,120 clk_div2 cycles (10,240 clk cycles) while
monitoring is enabled. The FFT and averager budget for one snapshot is shown
below.

.. table:: Snapshot budget

   ===================================================  =================
   Step                                                 clk_div2 cycles
   ===================================================  =================
   9 stages x 256 butterflies x 2 cycles                4,608
   Pipeline drain between stages, 9 x at most 16        144
   Accumulation of stage 9 into the spectrum bank       0 (fused)
   Total, against 5,120                                 4,752 (7% margin)
   ===================================================  =================

The alarm is asserted at most 600 clk_div4 cycles after an interval closes,
when the interval's verdict fails and ``ALARM_MASK`` lets it through.

``SNAP_CYCLES`` records the largest number of clk_div2 cycles from a
snapshot's first capture-bank read to its last spectrum write. ``LATENCY``
records the largest number of clk_div4 cycles from a close notice reaching the
metric engine to the verdict leaving it, one cycle after its job ends. The
notice arrives at most 2 cycles after the close, and the alarm register takes
the verdict at most 1 cycle after it leaves, so the alarm follows a close by
at most ``LATENCY + 3`` cycles. Counted in clk cycles, the bound is
``LATENCY + 1.75`` (``4 x LATENCY + 7`` clk cycles). The tap path delays
the epoch strobe by ``C + 2`` clk cycles before the correlator closes, so
the alarm follows the closing strobe at the ports by at most
``LATENCY + 1.75 + (C + 2) / 4`` cycles. The testbench prints
``FIGURE snapshot_cycles N`` and ``FIGURE alarm_latency_cycles N`` from these
registers and from its own measurements at the ports.

The jobs of the metric engine take the clk_div4 cycles shown below, with
``N = N_TAPS``. A job starts one cycle after the engine goes idle
(section 2.8).

.. table:: Jobs of the metric engine

   ===================================================================  ===============
   Step                                                                 clk_div4 cycles
   ===================================================================  ===============
   Add passes of a tap close, from its notice (a count dump one sample  P = 4N + 3
   before the close)
   Tap job: two read passes, CORDIC and checks                          T = 4N + 21
   Spectrum job: two bins a cycle and one mask word                     S = 263
   ===================================================================  ===============

A tap close alone gives ``LATENCY = P + 1 + T + 1 = 8N + 26`` and a spectrum
close alone ``1 + S + 1 = 265``. A tap job is held back longest by a spectrum
job that starts at the last wait count inside the window, ``2N + 2``, and
then reads ``LATENCY = (2N + 2) + S + 1 + T + 1 = 6N + 288``. A spectrum
close noticed just as the window shuts waits for the rest of the add passes
and the whole tap job, and comes to the same bound. No other order waits
longer. The worst latency of both verdicts is therefore ``6N + 288``, as
shown below for each ``N_TAPS``.

.. table:: Alarm latency budget (clk_div4 cycles)

   ======  =============  ===============  ===================  ===============
   N_TAPS  Worst          ``LATENCY + 3``  From the closing     Margin of
           ``LATENCY``                     strobe at the ports  ``LATENCY + 3``
   ======  =============  ===============  ===================  ===============
   24      432            435              437.25               165
   32      480            483              486.25               117
   40      528            531              535.25               69
   48      576            579              584.25               21
   ======  =============  ===============  ===================  ===============

At 48 taps a tap interval of 2,310 samples still closes after exactly
``EPOCHS`` epochs, 90 samples inside the 2,400 of section 2.4.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a landscape rectangle of 1.5:1, sized for 52% starting
utilization over the core. Starting utilization counts the synthesized cells
with the flops already replaced by scan flops (14.5 um2 more a flop) and the
macros, before the clock tree and repair. At the plan's estimate (cells
0.64 mm2 after scan replacement, macros 0.83 mm2) the core is about
2,060 x 1,375 um. At ``N_TAPS = 24`` the synthesized cells take 0.628 mm2,
scan replacement adds 0.111 mm2 on 7,671 flops and the macros take
0.834 mm2, 1.573 mm2 in all.

The outline was fixed at RTL freeze and is no longer derived from the cell
area. The floorplan places rows only on the site and row grid, so the core
starts on the first site and row past the 10 um margin, and the die ends
10 um past the core. The die area must not exceed 3,100,000 um2. The figures
are given in the table below.

.. table:: Outline

   ====================  =================================================================
   Item                  Value
   ====================  =================================================================
   Core                  4,434 sites of 0.48 um by 375 rows of 3.78 um,
                         2,128.32 x 1,417.50 um (1.501:1)
   Core lower left       10.08, 11.34 um
   Die                   2,148.40 x 1,438.84 um, 3,091,204 um2
   Starting utilization  52.12%, allowed 52.0 +- 0.5 (run record "Pins and decoupling")
   ====================  =================================================================

7.2 Macros and logic regions
----------------------------

Data flows from the west edge to the east. Every macro stays unrotated (R0 or
MX), so its Metal4 supply bars run vertical under the horizontal Metal5
straps, and its pin edge faces the logic that uses it. The arrangement is
shown below, with x from the west edge.

.. table:: Macro rows

   ===========================  ==========================================================  ========
   Row                          Macros, west to east                                        Pin edge
   ===========================  ==========================================================  ========
   North edge                   u_cap1, u_avg, then the AXI pin window                       South
   Middle, y about 560-750 um   u_work0, u_work1                                             South
   Middle                       u_mask                                                      North
   South edge                   u_cap0, u_spec, u_twid                                      North
   ===========================  ==========================================================  ========

The logic regions follow from the rows.

.. table:: Logic regions

   =================================  ====================================================================
   Region                             Contents
   =================================  ====================================================================
   West band, between u_cap1, u_cap0  Tap registers at the pins, correlator array, capture write logic
   South band, middle row to u_spec   FFT datapath and spectrum averager
   North band, u_avg to middle row    Metric engine and CORDIC, add passes, AXI slave and registers, alarm
   =================================  ====================================================================

Every macro has a halo of at least 20 um. The SRAMs block Metal1 to Metal4,
so the 60 um channels between the middle-row macros and the west band carry
the traffic between the south and north bands. Signals route on Metal2 to
Metal5.

7.3 Pins and port registers
---------------------------

The sample tap and clk are on the west edge, the AXI4-Lite port, aclk,
aresetn and ``alarm`` on the north edge, and scan on the south edge.

Each input of the sample tap is captured by the first flop behind its pin
(``u_tap.port_*``), and ``alarm`` leaves its register (``u_regs.alarm``)
through a port buffer under its pin. Right after global placement the flow
stands the port buffer and the register side by side in a row next to the
pin, within three rows of it, and fixes them there. After each timing repair
that adds hold delay cells in front of a register, the chain is stood in
line again, delay cells between the buffer and the register. The wire from
each of these pins through its port buffer and any delay cells to its
register pin must not exceed 60 um, on the placed and on the final layout.
It is measured along the routed segments where a net joins exactly two pins,
and as the Manhattan distance between the pins otherwise.

The generator sits next to the west edge and the 3.8 ns input budget is
spent outside the block, so the block's own share of the tap path must be a
port buffer and a register at the edge. The pin's net is then a short stub,
which keeps the antenna figures that the LEF gives the top small. The pin
stands 10 um outside the core, and a chain standing in line adds about 1 um
of wire for each cell, so a chain in a row up to three rows (11.3 um) from
its pin needs about 25 um. A chain that shares its row with another starts
behind it, about 19 um further in, and routing adds its detours, which gives
the limit of 60 um. The clk pin is among the sample tap's pins, and clock
tree synthesis puts the clk root and the divider in its row and the rows on
either side, so a register held there can be pushed along its row. The
117.6 MHz layout therefore keeps the two rows on either side of the clk
pin's row free of port registers (``PORT_CLOCK_ROWS`` in its flow settings).
In the first routed layout, where placement chose the registers' places, 22
of the 28 wires were longer, up to 1,270 um (``tap_epoch``).

7.4 Power grid and decoupling
-----------------------------

The power grid is Metal1 followpins and vertical TopMetal1 straps, joined by
via stacks, with horizontal Metal5 straps over each SRAM crossing its Metal4
supply bars. Metal5 straps over the standard-cell rows would leave rows
between two macros without a via stack, so Metal5 carries supply only over
the SRAMs. The block's supply pins are its TopMetal1 straps, and nothing is
drawn on TopMetal2.

Decoupling cells are inserted after global routing and before detailed
routing, where the static drop of VDD is largest, to a total of 1 nF. At the
32.8 mW of the workload in the first whole sign-off the block draws 232 pC
from VDD in each clk cycle, and 1 nF supplies half of that charge with the
rail 0.12 V (10%) down. The cell capacitances below come from an AC run of
the kit's netlist of each cell at 1.2 V and 25 C. The cells keep 20 um clear
of the port registers, so that the hold delay cells of the ECO find free
sites there, and about 20 pF of the target is lost to that. The rows left
free after detailed routing take plain fill cells.

.. table:: Decoupling cells

   ==================  ===========  ===========
   Cell                Size (um)    Capacitance
   ==================  ===========  ===========
   ``sg13g2_decap_8``  3.36 x 3.78  35.5 fF
   ``sg13g2_decap_4``  1.92 x 3.78  17.9 fF
   ==================  ===========  ===========

8 Clock tree
============

Insertion delay and skew are judged at the slow corner with the 5% OCV
derates applied, late on one side and early on the other. All four functional
trees aim at one window of 2.20 to 2.55 ns before derating, which gives at
most 2.68 ns late-derated against the 2.7 ns limit of clk, and at most
0.59 ns of skew on any crossing against 0.6 ns. The clk root sits at mid
height near the west edge. The divider takes an early branch from that root,
so the divided clocks leave their muxes about 0.8 ns into the window (port
buffer, clock-to-output and mux) and their own trees get about 1.5 ns. The
aclk tree is small and gets a delay chain at its root to reach the window.
Within a domain the target skew is 0.35 ns.

The trees are built for a slew of 75 ps at the slow corner, with leaves of at
most 8 sinks for the library's fanout limit. The divided trees then arrive
last, the clk_div4 tree also behind the metric engine's clock gates, and clk
would wait for them behind delay cells at its root. Its leaf buffers outside
the holding-bank gates are made as small as their load allows instead (a slew
of at most 130 ps at the slow corner), which spends that wait on smaller
cells. Each tree is then brought to the middle of the latest tree by delay
cells at its root, except that a tree whose spread would carry its last sink
past 2.55 ns aims lower by its half spread and a 30 ps guard; the crossing
skew that this leaves is judged with the rest by the clock table.

The slew at every pin of the clock network (root and tree buffers, delay
cells, clock muxes and gates, and the clock pins of the registers and SRAMs)
is at most 3% of the shortest period among the mode's clocks, at both
corners: in functional mode 0.255 ns on the 117.6 MHz grade and 0.209 ns on
the 143.22 MHz grade (section 11), and in shift mode 1.2 ns (scan_clk). It is
the share of the cycle that the setup uncertainty also takes, so a slower
edge would eat into a margin already spent. The 75 ps and 130 ps above are
what the trees are built for with the layout tool's estimates; the limit is
judged on the final layout with the hand-off extraction (``make
clock-slew``, a check of the 143.22 MHz grade's sign-off).

9 Reference model
=================

The model in ``model/`` is bit-accurate to the arithmetic of sections 2.3 to
2.8 at port level. Given the samples, chips and strobes at the ports, the
configuration, masks and twiddles, it gives the averages of every closed tap
interval, the spectrum of every closed spectrum interval, and the results and
verdict of every job. It does not time refused closes, HOLD, the counters or
the figures, so the testbench keeps every tap interval at 2,400 samples or
more and checks those itself. The generator in ``tests/`` uses the model to
write the testbench's stimulus and expected values into ``tests/cases/``.
The model also steps the alarm flop, ``ALARM_MASK`` and
``ALARM_LOG`` one clk cycle at a time, from the verdicts, the enabling writes
and the writes to the two registers.

The model takes the largest magnitude ``M`` of the tap job as the largest
absolute value of the ``2 * N_TAPS`` signed averages, so an average of -32,768
alone gives a shift of 1. A phase difference of -32,768 counts as 32,768.

10 Size
=======

The size is set by ``N_TAPS`` at the first synthesis and reported against
31,000 instances. The limit of 62,000 cells is a ceiling only, because
synthesis settings alone move the count by half. Every level of the
117.6 MHz grade and of the derivatives holds the placed standard cells, decap
and fill not counted, to at most 40,000, and the power on sign-off's workload
run at the typical corner to at most 29.0 mW. The goals of the 143.22 MHz
grade are given in section 11.1.

11 Speed grades
===============

11.1 Grades
-----------

The function is built at two clock rates. Both grades fit the same slot of
the chip: the outline, the pins and their order are those of releases 1.2
and 1.3 (section 15), and every port budget is in nanoseconds, because the
sample generator, the top's AXI interconnect and the alarm's receiver are the
same cells and wires at both rates.

.. table:: Speed grades

   =================  ======================================  ==========================================
   Item               117.6 MHz grade                         143.22 MHz grade
   =================  ======================================  ==========================================
   Levels             ``manakin_sqm``, ``manakin_sqm_eco``    ``manakin_sqm_143``
   clk                8.500 ns (11.5 x 10.23)                 6.982 ns (14 x 10.23 MHz, rounded down)
   clk_div2, aclk     17.000 ns                               13.964 ns
   clk_div4           34.000 ns                               27.928 ns
   scan_clk           40 ns                                   40 ns
   Setup uncertainty  3% of each period                       3% of each period (0.20946 ns on clk)
   Hold uncertainty   50 ps                                   50 ps
   Layout             its own, from the grade's synthesis     its own, from the grade's synthesis
   RTL                release 1.9 (section 15)                release 1.9 (no change for the grade)
   ID                 0x53514D03                              0x53514D03
   =================  ======================================  ==========================================

Every other target stands at both grades: the port budgets of section 7.3
and the interface specification (``tap_*`` input 3.8 ns after clk, alarm
output 4.3 ns before clk, AXI input 8.0 ns and output 8.5 ns against aclk),
the insertion limits (2.7 ns for clk at every flop and macro, 3.2 ns for
clk_div2 and clk_div4), skew at most 0.6 ns within each domain and on every
crossing, the outline, layers, grid, IR drop, scan chains, the throughput and
latency budgets in cycles (section 6), the divider phase and the mutant bars.
The grade's own goals are at most 35.3 mW on sign-off's workload run at the
typical corner (the 29.0 mW goal of the 117.6 MHz grade scaled by the clock ratio
14/11.5) and at most 42,000 placed standard cells, decap and fill not
counted. Its starting utilization stays at 52.0 +- 0.5% of the unchanged
core, which leaves about 18,000 um2 of synthesized and scan area over
release 1.3.

The clock trees of the grade are built again from its own placement, to
the same limits. The insertion window of section 8 (2.20 to 2.55 ns before
derating) comes from the insertion limit of clk (2.7 ns, late-derated) and
the skew limit (0.6 ns), neither of which depends on the period, so it
stays. The trees' slew targets (75 ps, and 130 ps at the leaves) lie under
the clock slew limit of both grades, which scales with the period (3% of
clk: 0.255 ns and 0.209 ns), so they and the leaf sizing that follows from
them stay as well. Only the setup uncertainty and the clock slew limit,
which are fractions of the period, change with the grade.

The function is the same cycle for cycle, so every figure in cycles is the
same at both grades and every figure in time scales with the period: a
snapshot every 5,120 clk_div2 cycles is 87.0 us at 117.6 MHz and 71.5 us at
143.22 MHz, and the 600 clk_div4 cycles allowed for the alarm are 20.4 us
and 16.8 us.

11.2 Port budgets from the reference arrivals
---------------------------------------------

The port budgets count from the mean arrival of each clock at its registers
(the reference that the constraints take), not from the clock edge at the
port. The time left to the paths inside the block is therefore the period,
less the budget and the setup uncertainty, shifted by the difference between
the reference and the arrival at the port register. With clk's reference at
2.211 ns (slow corner) and its sinks from 2.063 to 2.589 ns on the release
1.3 layout,
that leaves about 2.1 ns from the alarm register's clock pin to the port and
about 2.2 ns from the ``tap_*`` ports to their registers, less their setup
time, at the grade, and not the 2.47 ns and 2.97 ns that period less budget
and uncertainty gives. The run record of the grade gives the port paths and
their slack.

11.3 Correlation shape and spectrum bins
----------------------------------------

The taps are one sample apart, and a sample is one clk cycle. The
correlation shape and the spectrum bins therefore scale with the sample
rate, not with the code:

* A clean signal of rectangular chips gives, at tap ``C +- d``, a fraction
  ``1 - d / S`` of the peak, with ``S`` samples a chip: ``S = 11.5`` at
  117.6 MHz and ``S = 14`` at 143.22 MHz. At ``C +- 6`` that is 61/128 of the
  peak on the 117.6 MHz grade and 73/128 on the 143.22 MHz grade.
* The 512-point FFT's bin is the sample rate over 512: 229.7 kHz on the
  117.6 MHz grade and 279.7 kHz on the 143.22 MHz grade.

The chip and spectrum masks are therefore loaded for each grade: a mask
bounded at 69/128 at tap ``C +- 6`` passes clean intervals at 117.6 MHz and
fails every one at 143.22 MHz. The ID register is the same on both grades,
so software takes the grade from the payload's configuration, not from the
block.


12 Compact derivative
=====================

12.1 Slot and outline
---------------------

The compact derivative (level ``manakin_sqm_compact``) is the function of
the 117.6 MHz grade for a second payload chip, whose floorplan offers the
monitor a smaller, square slot. Its interface and ``ID`` are those of the
117.6 MHz grade port for port, on the same edges (section 7.3), and the pin
positions and their order are the derivative's own. Every target of the 117.6 MHz grade stands, with
the clocks, uncertainties and port budgets of section 11.1, except the
outline.

The core is square within 1% and sized for 65.0 +- 0.5% starting
utilization, measured as in section 7.1. The release 1.3 RTL gives 1.565 mm2
at the start (synthesized cells with scan flops, port buffers and the eight
macros), so the core is about 2.41 mm2. The die area must not exceed
2,480,000 um2, which allows no less than about 64.8%. The figures of the
derivative's outline are given below.

.. table:: Outline of the derivative

   ====================  ==================================================================
   Item                  Value
   ====================  ==================================================================
   Core                  3,233 sites of 0.48 um by 410 rows of 3.78 um,
                         1,551.84 x 1,549.80 um (1.001:1)
   Core lower left       10.08, 11.34 um
   Die                   1,571.92 x 1,571.14 um, 2,469,706 um2
   Starting utilization  64.99%, allowed 65.0 +- 0.5
   Rows                  1,372,294 um2 left by the macros and their halos, 53.1% filled
                         at the start and 57.7% on the final layout
   ====================  ==================================================================

12.2 Macros and logic regions
-----------------------------

The three rows of section 7.2 do not fit: the south row of u_cap0, u_spec
and u_twid needs 1,867 um, and a row of macros along the north edge would
cover the AXI pin window. The macros therefore stand in two corners, a short
south row and a column against the east edge, where no pins are. Every
macro stays unrotated (R0 or MX) with a halo of 20 um. At least 60 um in
front of every pin edge is free of SRAMs, and two macros stand 40 um apart
only where both facing edges are blank (review C-2).

.. table:: Macro placement of the derivative

   =======  ===========================  ======  ========  ==============================================
   Macro    Lower left (um)              Orient  Pin edge  Pins face
   =======  ===========================  ======  ========  ==============================================
   u_cap0   10.08, 11.34                 MX      North     West band, tap logic
   u_cap1   10.08, 1,338.12              R0      South     West band, tap logic
   u_twid   735.84, 11.34                MX      North     FFT region
   u_work0  1,145.28, 192.78             MX      North     u_work1 across a 62 um channel
   u_work1  1,145.28, 446.04             R0      South     u_work0
   u_spec   876.00, 680.40               MX      North     u_mask across 60 um, FFT region to the west
   u_mask   1,145.28, 963.90             R0      South     u_spec
   u_avg    777.12, 1,198.26             MX      North     North band, metric engine and AXI slave
   =======  ===========================  ======  ========  ==============================================

The east column runs from 192.78 to 1,317.04 um and leaves 244 um under the
north edge. The narrow working banks stand at its foot, so the scan window
and the twiddle bank's pins open onto the FFT region, and the averager
stands at its top with its pins toward the metric engine. The first
arrangement of the plan put u_avg at the foot of the column with its pins
facing u_twid across a dead-end channel, which the averager's 64-bit port
could reach only through a 41 um neck beside u_cap0 or the die margin east
of the column. Global routing overflowed by 145 tracks there (run record
"Release 1.5, the compact derivative", section 2). The logic regions follow
from the macros.

.. table:: Logic regions of the derivative

   ======================================  =================================================================
   Region                                  Contents
   ======================================  =================================================================
   West band, between u_cap0 and u_cap1    Tap registers at the pins, correlator array, capture write logic
   Middle, from u_twid to u_avg            FFT datapath beside its banks, spectrum averager beside u_spec
   North band, east of u_cap1              Metric engine and CORDIC, AXI slave and registers, alarm
   South-east corner, under u_work0        Scan port buffers and chain ends
   ======================================  =================================================================

12.3 Pin windows
----------------

The pins of each side stand in the stretch of the edge that no macro closes.
A macro within 60 um of an edge closes it along its length and halos. The
windows of the derivative are given below.

.. table:: Pin windows of the derivative

   =====  ==================  ======================  ====  ==============================
   Side   Window (um)         Between                 Pins  Pins
   =====  ==================  ======================  ====  ==============================
   West   251.1 to 1,318.1    u_cap0 and u_cap1       29    ``tap_*``, clk, rst_n
   North  715.6 to 1,561.9    u_cap1 and the corner   123   ``s_axi_*``, aclk, aresetn, alarm
   South  1,172.5 to 1,561.9  u_twid and the corner   19    scan
   =====  ==================  ======================  ====  ==============================

A window only a little wider than its pins leaves their port buffers in a
pocket closed by halos, and the scan enable and chain heads then leave
through a macro channel or the die margin (review C-1). Each side's window
must therefore be at least 200 um wide, about ten times the 18.2 um that the
19 scan pins take at the pin placer's 0.96 um pitch, which leaves rows for
the port buffers and port registers beside the pins. The floorplan check
holds every layout to this.

12.4 Power grid and decoupling
------------------------------

The grid is that of section 7.4 on the new outline: Metal1 followpins,
vertical TopMetal1 straps at 75.6 um, and Metal5 straps over the SRAMs only.

The decoupling total is derived again, because release 1.2's 1 nF takes
about 352,000 um2. Over the derivative's rows, filled to 57% by the cells
after global routing, it would bring them to 82% and leave too few free
sites for the repair after detailed routing. Release 1.2 kept 43% of its
rows free after decoupling. The derivative keeps 30%, which limits the
decoupling cells to about 13% of the rows, about 178,000 um2 or 0.5 nF. At
the 27.1 mW of the release 1.3 workload the block draws 192 pC from VDD in
each clk cycle, and 0.5 nF supplies a quarter of that charge with the rail
0.1 V (8%) down. The cells keep 20 um clear of the port registers as in
section 7.4, and the layout holds 480.4 pF.

12.5 Clock trees
----------------

The trees are built again from the derivative's placement, to the insertion
window and slew targets of section 8, which follow from limits that do not
depend on the outline. The clk root stays at mid height of the west window
(y = 784.6 um), so the farthest sinks are estimated from the distances to
the root (review C-3). The core is 20.3% smaller in area than release 1.3's
but 9% taller, so the vertical reach from the root grows from 710 to 777 um
while the horizontal reach falls from 2,128 to 1,552 um, and the farthest
sinks lie about 2,330 um from the root against about 2,840 um.

In release 1.2 the clk tree reached its latest sink 1.88 ns after the pin,
before the delay cells at its root, and its buffered trunk adds about
0.4 ns a millimetre at the slow corner. The shorter reach therefore gives
about 1.67 ns, 0.2 ns less, and the delay cells at the root make up the
difference to the window, as they do for the divided trees and aclk. The
first tree's
insertion and skew are reported at both corners before routing
(``make compact-first-tree``).

The layout tool prices the clock trunks by the layers on which they will be
routed, not by the platform's single clock wire value, so the tree step's
estimate already stands for the routed layers. The slew and arrival of each
tree level, estimated after the tree step and extracted by sign-off on the
final layout, are compared by ``make tree-levels`` (review T-3).


13 Derivative with single-port capture banks
============================================

13.1 Memories
-------------

The single-port derivative (levels ``manakin_sqm_1p`` and
``manakin_sqm_1p_eco``, one layout) is the function of the 117.6 MHz grade
with another memory set. The two capture banks are single-port 512x32 SRAMs
(``RM_IHPSG13_1P_512x32_c2_bm_bist``, 416.64 x 191.34 um) in place of the
two-port ones (685.49 x 219.77 um). The spectrum bank stays two-port,
because the fused last stage of the FFT reads and writes it in every
clk_div2 cycle, and the other macros are those of section 3. The register
map, the ``ID`` (0x53514D03) and the interface are those of the 117.6 MHz
grade port for port, on the same edges (section 7.3). Every target of the
117.6 MHz grade stands, with the clocks, uncertainties and port budgets of
section 11.1, except the outline.

.. table:: Memory set of the derivative

   =======  ===============================  =====  ================================
   Macro    SRAM                             Port   Clock
   =======  ===============================  =====  ================================
   u_cap0   RM_IHPSG13_1P_512x32_c2_bm_bist  One    clk
   u_cap1   RM_IHPSG13_1P_512x32_c2_bm_bist  One    clk
   u_work0  RM_IHPSG13_1P_512x32_c2_bm_bist  One    clk_div2
   u_work1  RM_IHPSG13_1P_512x32_c2_bm_bist  One    clk_div2
   u_twid   RM_IHPSG13_1P_256x32_c2_bm_bist  One    clk_div2
   u_spec   RM_IHPSG13_2P_512x32_c2_bm_bist  Two    clk_div2 (both)
   u_mask   RM_IHPSG13_1P_256x32_c2_bm_bist  One    clk_div4
   u_avg    RM_IHPSG13_1P_256x64_c2_bm_bist  One    clk_div2
   =======  ===============================  =====  ================================

One port is enough for a capture bank. Snapshot n is written into bank
n mod 2 during its 512 clk cycles, stage 1 of the FFT reads it once it is
complete (512 reads, one a clk_div2 cycle), and the bank is written again
20,480 clk cycles after its snapshot began, so in operation a bank never has
a write and a read in one cycle. The restart rule (section 2.2, SLVERR on an
enabling write while the last enable's work runs) and ``HOLD`` keep that
true across mode changes.

13.2 Capture port
-----------------

Each capture bank has a port unit on clk (``sqm_cap_port``, instances
u_cap0_port and u_cap1_port) between the macro and its two users.

.. table:: Capture port signals

   =========  =========  =====  =================================================================
   Signal     Direction  Width  Function
   =========  =========  =====  =================================================================
   clk        In         1      clk root; the macro's clock
   rst_n      In         1      clk reset, asynchronous, active low
   mid        In         1      High in the clk cycle that ends at a mid edge (divider phase bit 0)
   wr_en      In         1      Capture write, clk register
   wr_addr    In         9      Write address
   wr_data    In         32     Write word
   rd_req     In         1      Stage-1 read request of this bank, clk_div2 register
   rd_addr    In         9      Read address, clk_div2 register
   rd_word    Out        32     Word read, clk register, changed only at mid edges
   mem_*      Out/In     --     Macro pins: enable, write enable, address, write word, read word
   =========  =========  =====  =================================================================

A mid edge is a clk edge between two clk_div2 edges, at which clk_div2
falls. Bit 0 of the divider's phase counter is 1 in the clk cycle before
each mid edge. The FFT issues a read request from registers on clk_div2,
which therefore hold it for two clk cycles, from a shared edge (where clk
and clk_div2 rise together) to the next. The port reads only at the mid edge
inside that interval, once for each request, and loads the word into its
word register at the next mid edge. The word then holds across the following
shared edge, at which the FFT's read register on clk_div2 takes it.

.. table:: Read of a request issued at shared edge 2k

   ==========  ======  ==================================================================
   clk edge    Kind    Port
   ==========  ======  ==================================================================
   2k          Shared  FFT registers the request (rd_req, rd_addr)
   2k+1        Mid     Macro reads rd_addr
   2k+2        Shared  Nothing (the next request is registered)
   2k+3        Mid     rd_word takes the word, and the macro reads the next request
   2k+4        Shared  FFT's read register takes rd_word
   ==========  ======  ==================================================================

A write has priority at the port: with wr_en high the macro writes and a
read at that edge is dropped. The simulation assertion ``a_port_conflict``
flags any clk edge with wr_en and rd_req both high.

The registers on clk_div2 never sample a value that changes at a shared
edge. In silicon and in the RTL a divided-clock register takes the value
that a clk register held before a shared edge, while the netlists, simulated
without delays, give the value from after it (verification, section 3.5).
A word register loaded at the shared edge would give word k in silicon and
word k+1 in the netlists, so every bin of the spectrum would differ. Loaded
only at mid edges, rd_word is the same on both sides of a shared edge, and
the macro reads its request at an edge where the clk_div2 registers do not
change. The latency of the read is four clk cycles from the request, as
with the two-port banks, so the FFT's latency in clk_div2 cycles,
SNAP_CYCLES and LATENCY are those of the two-port levels.

The request (clk_div2 to clk) and the word (clk to clk_div2) are timed as
synchronous paths at one clk period, 8.5 ns. The macro's access time at the
slow corner is 6.74 ns with the word register's load, so the read from a
mid edge to the word register, which has two clk periods in operation, is
timed at one period and keeps 0.89 ns of slack at sign-off. No multicycle
path is set on it, and the constraints hold no exception for the port.

13.3 Outline
------------

The core is a landscape rectangle of 1.50 +- 0.01, sized for 52.0 +- 0.5%
starting utilization, measured as in section 7.1. Release 1.3 gives
1,565,466 um2 at the start. The two banks take 141,860 um2 less, and the
derivative measures 1,425,573 um2 at the start (691,919 um2 of macros and
733,654 um2 of cells with scan flops and port buffers), so the change's own
cells take 1,967 um2 of the about 16,000 um2 that the die limit leaves at
52.0% (review M-3). The die area must not exceed 2,840,000 um2. The figures
of the derivative's outline are given below.

.. table:: Outline of the single-port derivative

   ====================  ==================================================================
   Item                  Value
   ====================  ==================================================================
   Core                  4,230 sites of 0.48 um by 357 rows of 3.78 um,
                         2,030.40 x 1,349.46 um (1.505:1)
   Core lower left       10.08, 11.34 um
   Die                   2,050.48 x 1,370.80 um, 2,810,798 um2, 9.1% less than section 7.1's
   Starting utilization  52.03%, allowed 52.0 +- 0.5
   Rows                  1,874,264 um2 left by the macros and their halos, 39.1% filled at
                         the start and 42.2% on the final layout, before decoupling
   ====================  ==================================================================

13.4 Macros and logic regions
-----------------------------

The macros stand in the three rows of section 7.2, placed by the release
script, which sizes the rows from the macros it finds. Every macro stays
unrotated (R0 or MX) with a halo of 20 um. At least 60 um in front of every
pin edge is free of SRAMs, and two macros stand 40 um apart only where both
facing edges are blank. The shorter capture banks leave the north row 1,251.5
um long and the south row 1,609.4 um, so the AXI and scan windows open wider
than the plan's 760 and 400 um.

.. table:: Macro placement of the single-port derivative

   =======  ===========================  ======  ========  ==================================
   Macro    Lower left (um)              Orient  Pin edge  Pins face
   =======  ===========================  ======  ========  ==================================
   u_cap1   10.08, 1,168.02              R0      South     West band, tap and capture logic
   u_avg    467.04, 1,239.84             R0      South     North band, metric engine
   u_cap0   10.08, 11.34                 MX      North     West band, tap and capture logic
   u_spec   467.04, 11.34                MX      North     South band, FFT and averager
   u_twid   1,192.80, 11.34              MX      North     South band, FFT
   u_work0  650.88, 567.00               R0      South     South band, FFT
   u_work1  1,127.52, 567.00             R0      South     South band, FFT
   u_mask   1,604.16, 567.00             MX      North     North band, metric engine
   =======  ===========================  ======  ========  ==================================

The logic regions are those of section 7.2. The FFT's stage-1 requests now
run on clk from the south band to both capture banks, and the word register
of each port stands in the first two rows in front of its bank's output
pins, past the halo, with the two cells of its enable. Global placement had
pulled those registers up to 700 um toward the FFT, and the read from the
macro then missed setup by 0.007 ns before the tree (run record "Release
1.6, the single-port derivative").

13.5 Pin windows
----------------

The pins of each side stand in the stretch of the edge that no macro
closes, as in section 12.3, and each window must be at least 200 um wide.

.. table:: Pin windows of the single-port derivative

   =====  ==================  ======================  ====  ==================================
   Side   Window (um)         Between                 Pins  Pins
   =====  ==================  ======================  ====  ==================================
   West   222.7 to 1,148.0    u_cap0 and u_cap1       29    ``tap_*``, clk, rst_n
   North  1,271.5 to 2,040.5  u_avg and the corner    123   ``s_axi_*``, aclk, aresetn, alarm
   South  1,629.4 to 2,040.5  u_twid and the corner   19    scan
   =====  ==================  ======================  ====  ==================================

13.6 Power grid and decoupling
------------------------------

The grid is that of section 7.4 on the new outline. The decoupling total is
release 1.2's 1 nF. After global routing the cells fill 42.1% of the rows,
and 1 nF takes about 352,000 um2 (18.8% of the rows), so 39% of the rows
stay free for the repair after detailed routing, against 43% in release 1.2
and 30% in the compact derivative. At the 27 mW of the release 1.3 workload
the block draws about 190 pC from VDD in each clk cycle, and 1 nF supplies
half of that charge with the rail 0.1 V (8%) down. The cells keep 20 um
clear of the port registers as in section 7.4, and the layout holds
977.1 pF.

13.7 Clock trees
----------------

The trees are built to the insertion window and slew targets of section 8.
The clk root stays at mid height of the west window (y = 685.4 um). The core
is 4.6% narrower and 4.8% lower than release 1.3's, so the farthest sinks
lie about 2,705 um from the root (2,030 um across and 675 um up) against
about 2,840 um. At the 0.4 ns a millimetre of the buffered trunk at the slow
corner, the clk tree reaches its latest sink about 0.06 ns earlier than
release 1.2's 1.88 ns, about 1.82 ns before the delay cells at its root. The
capture banks' clock pins are now clk sinks only.

The FFT's requests launch from the latest clk_div2 leaves and are taken by
the capture banks, which the tree builder clocks among the earliest clk
sinks. On the first tree that crossing had 0.601 ns of skew against the
limit of 0.6 ns. A buffer in front of each bank's clock pin
(``u_cap0_clock_delay``, ``u_cap1_clock_delay``) makes the bank about 0.1 ns
later, which leaves 0.489 ns on that crossing. The read from the bank to its
word register keeps 0.89 ns of setup slack, and the hold repair pads the
bank's inputs back to their 0.1 ns margin. The first tree's insertion and skew are
reported at both corners before routing (``make 1p-first-tree``), and the
slew and arrival of each tree level, estimated after the tree step and
extracted by sign-off on the final layout, are compared by
``make 1p-tree-levels``.


14 Stop of both paths under HOLD
================================

Every level commits ``HOLD`` at its first sample (section 2.2). In the RTL
each path's stop condition also takes the other path's stop flag
(``interval_last && (cfg_hold || corr_stopped)`` in the capture,
``close && (cfg_hold || capture_stopped)`` in the correlator), and
``cfg_hold`` is not part of ``HELD``'s next state. ``ID`` reads 0x53514D03
(version 3). The stop flags, ``cfg_hold`` and both units are on clk, so the
rule adds no flop and no crossing.


15 Release 1.9
==============

15.1 Levels and layouts
-----------------------

Release 1.9 builds its six levels on four layouts, each laid out afresh from
the synthesis of its own copy of the sources. The levels keep their names and
locked limits, and are shown below.

.. table:: Levels and layouts

   =======================  ===========================  ==================================  ===============================
   Level                    Function                     Layout                              Slot
   =======================  ===========================  ==================================  ===============================
   ``manakin_sqm``          117.6 MHz grade              117.6 MHz layout                    Releases 1.2 and 1.3
   ``manakin_sqm_eco``      117.6 MHz grade              117.6 MHz layout                    Releases 1.2 and 1.3
   ``manakin_sqm_143``      143.22 MHz grade             Its own (section 11)                Releases 1.2 and 1.3
   ``manakin_sqm_compact``  117.6 MHz grade              Its own (section 12)                Its own, square
   ``manakin_sqm_1p``       117.6 MHz grade with         Single-port layout (section 13)     Its own, 1.5:1
                            single-port capture banks
   ``manakin_sqm_1p_eco``   As ``manakin_sqm_1p``        Single-port layout (section 13)     Its own, 1.5:1
   =======================  ===========================  ==================================  ===============================

The slot of releases 1.2 and 1.3 is the outline of section 7.1 with the pins
and pin order of those releases. The 117.6 MHz layout and the 143.22 MHz
grade fix every pin, before pin placement, where release 1.3's abstract has
it. Sign-off holds the ports, pins, pin order and outline of the 117.6 MHz
layout to those of the release 1.2 layout, and those of the 143.22 MHz
grade to those of the 117.6 MHz layout. The two derivatives keep the ports of
the 117.6 MHz layout, with their directions and edges, and have outlines, pin
positions and pin orders of their own, which they keep from releases 1.5 and
1.6: each fixes every pin, before pin placement, where its own abstract of
that release has it. In the 117.6 MHz layout the two rows on either side of
the clk pin's row hold no port register, because the clk root and the
divider stand there from clock tree synthesis on (section 7.3). The
single-port layout ends with one hold pad on the routed database, a delay
cell in front of one scan input that sign-off's timer found short of hold
in shift mode (release notes, section 15.2).

The RTL of every level is the release 1.3 copy of the frozen sources with
the patch series of releases 1.8 and 1.9 applied after it, and each grade or
derivative adds its own patches (its design settings, and the capture port
of section 13). The frozen sources are unchanged and still build the release 1.2
layout, which serves sign-off as the reference of the slot and is not
delivered. The ECOs of releases 1.3 and 1.7 on routed databases build no
level. Their change lists and scripts stay in the tree and run at commit
099678b.

15.2 Function
-------------

Every level has the function of sections 2 to 6, and the register map and
``ID`` (0x53514D03) of the interface specification (section 3). The parts of
that function that releases 1.8 and 1.9 bring to every level are shown
below, with the sections that specify them.

.. table:: Function of releases 1.8 and 1.9

   ========  =================================================================================
   Sections  Part
   ========  =================================================================================
   4.2       The AXI slave's holding flops and transfer state clear synchronously, from the
             reset registered on aclk, like the request flops. Only the response channels and
             the ready flag fall at once with aresetn.
   4.2       The ready flag takes rst_n only from the core's ready flag, through its two-stage
             synchronizer, so the readies change only just after aclk edges and fall at the
             second aclk edge after rst_n falls; a transfer taken before that is answered
             SLVERR (release 1.9).
   4.2       Only the request flag reads the ready flag. The slave's state goes from idle to
             request at every start, and answers SLVERR once the request is withdrawn without
             an answer, so a transfer refused because the core is not ready takes one more
             aclk cycle.
   4.2       The register file presents its answer one clk cycle after forming it, as SLVERR
             if the core's ready flag is low at that edge, so every transfer takes one more
             clk cycle (interface specification, section 6).
   2.3       Both code components run down chip lines of their own.
   2.8, 6    A tap job whose add passes have finished goes ahead of a waiting spectrum job,
             which starts during the add passes only inside a window.
   2.2, 14   Each path also stops when the other has stopped, and ``HELD`` does not read
             ``HOLD``.
   ========  =================================================================================
