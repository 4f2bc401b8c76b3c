=========================================
Manakin-SQM interface specification
=========================================

1 Ports
=======

The block has the ports below. Inputs on clk are sampled on its rising edge,
AXI signals on aclk's rising edge.

.. table:: Ports

   ======================  ===  =====  ====  ========  ===================================================
   Port                    Dir  Width  Side  Clock     Function
   ======================  ===  =====  ====  ========  ===================================================
   ``clk``                 in   1      W     -         Main clock, 117.6 MHz
   ``rst_n``               in   1      W     async     Core reset, active low
   ``tap_i``               in   12     W     clk       In-phase sample, two's complement
   ``tap_q``               in   12     W     clk       Quadrature sample, two's complement
   ``tap_chip_a``          in   1      W     clk       Chip of code component A (0 = +1, 1 = -1)
   ``tap_chip_b``          in   1      W     clk       Chip of code component B
   ``tap_epoch``           in   1      W     clk       High for the first sample of each code epoch
   ``aclk``                in   1      N     -         AXI clock, 58.8 MHz, rising edges on clk's
   ``aresetn``             in   1      N     async     AXI reset, active low
   ``s_axi_awaddr``        in   16     N     aclk      Write address
   ``s_axi_awprot``        in   3      N     aclk      Ignored
   ``s_axi_awvalid``       in   1      N     aclk
   ``s_axi_awready``       out  1      N     aclk
   ``s_axi_wdata``         in   32     N     aclk
   ``s_axi_wstrb``         in   4      N     aclk      Must be 4'b1111
   ``s_axi_wvalid``        in   1      N     aclk
   ``s_axi_wready``        out  1      N     aclk
   ``s_axi_bresp``         out  2      N     aclk      OKAY (0) or SLVERR (2)
   ``s_axi_bvalid``        out  1      N     aclk
   ``s_axi_bready``        in   1      N     aclk
   ``s_axi_araddr``        in   16     N     aclk      Read address
   ``s_axi_arprot``        in   3      N     aclk      Ignored
   ``s_axi_arvalid``       in   1      N     aclk
   ``s_axi_arready``       out  1      N     aclk
   ``s_axi_rdata``         out  32     N     aclk
   ``s_axi_rresp``         out  2      N     aclk      OKAY (0) or SLVERR (2)
   ``s_axi_rvalid``        out  1      N     aclk
   ``s_axi_rready``        in   1      N     aclk
   ``alarm``               out  1      N     clk       Registered alarm (specification, section 2.9)
   ``scan_clk``            in   1      S     -         Scan clock, 25 MHz, shift and capture modes
   ``scan_mode``           in   1      S     static    0 in functional mode, 1 in shift and capture modes
   ``scan_en``             in   1      S     static    Scan enable, 1 in shift mode, else 0
   ``scan_in``             in   8      S     scan_clk  Chain inputs
   ``scan_out``            out  8      S     scan_clk  Chain outputs
   ======================  ===  =====  ====  ========  ===================================================

The timing budgets at the ports are shown below. They count from the mean
clock arrival at the registers.

.. table:: Port budgets

   ==================  ==========  ======================================
   Ports               Clock       Budget
   ==================  ==========  ======================================
   ``tap_*``           clk         Input delay 3.8 ns after clk
   ``alarm``           clk         Output delay 4.3 ns before clk
   ``s_axi_*``         aclk        Input delay 8.0 ns, output delay 8.5 ns
   ``scan_in``         scan_clk    Input delay 10 ns, shift mode
   ``scan_out``        scan_clk    Output delay 10 ns, shift mode
   ==================  ==========  ======================================

In shift mode the other ports are also timed against scan_clk, with 10 ns of
input and output delay. ``scan_clk`` and ``scan_in`` must be held low in
functional mode, and ``clk`` and ``aclk`` low in shift and capture modes.

2 AXI4-Lite slave
=================

The slave handles one transfer at a time and answers in the order it accepts
them. A transfer is complete once the slave has taken its address and, for a
write, also its data. While it serves a transfer, the slave takes one more
write address, write data and read address, each on its own channel. When a
complete write and a read are both waiting, the one that was complete first is
taken, and a write goes first when both became complete in the same cycle. A
read that follows a write returns the value that the write left.

The slave answers SLVERR, and changes nothing, for the cases below. Read data
is 0 with SLVERR.

* an address outside the register map and the windows,
* a write with ``s_axi_wstrb`` other than 4'b1111,
* a write to a read-only register or window,
* a write to ``SNAPS`` or ``EPOCHS`` while ``STATUS.BUSY`` is 1,
* a write to ``CTRL`` that sets ``ENABLE`` while ``ENABLE`` is 0 and
  ``STATUS.BUSY`` is 1,
* any access to a memory window while ``STATUS.BUSY`` is 1,
* a transfer that the slave takes after rst_n fell, before its readies
  fall,
* a transfer that was accepted before rst_n fell and had not completed in the
  core. One that the core answered in the last clk cycle before rst_n fell
  completes with that answer or with SLVERR (below).

The three response fields are loaded together, in the cycle in which a
response is presented, and hold their values until the next response, also
while ``s_axi_bvalid`` and ``s_axi_rvalid`` are low. ``s_axi_bresp`` and
``s_axi_rresp`` both take the response of the transfer that completes, read
or write. ``s_axi_rdata`` takes the read data of an OKAY read, and 0 for a
write and for every SLVERR, including a read that is refused because the
core entered reset. In functional mode aresetn sets all three to 0
(OKAY and data 0), as it sets every other output of the slave.

Address bits 1 and 0 are ignored. The protection bits are ignored.

rst_n may fall and rise at any time, in any phase of aclk and with any
transfer on the channels. ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` change only just after a rising edge of aclk, so the
master and the slave always see the same handshake. After rst_n falls they
fall at the second rising edge of aclk, or at the third where rst_n falls
inside the capture window of the first, once the slave's ready flag has
taken the core reset through its two-stage synchronizer. They stay low while
the core is in reset and until the ready flag has crossed to aclk after
release, at most 40 clk cycles after rst_n rises. No transfer reaches the
core while it is in reset:

* A transfer that the slave takes at an edge after rst_n fell, before the
  readies fall, never reaches the core and completes with SLVERR (read data
  0).
* A transfer accepted before rst_n fell completes with SLVERR unless it had
  completed in the core. One that the core answered in the last clk cycle
  before rst_n fell completes either with that answer or with SLVERR,
  because the answer can already be partly cleared. Read data is never a
  mix of two values.
* A transfer presented while the readies are low waits, and is accepted and
  completed normally once the core is ready.

While aresetn is low in functional mode, every output of the slave is low.
In capture mode aresetn has no effect (section 6). A transfer in flight
is dropped whole or completed whole in the core, and gets no response. After
aresetn rises the slave accepts transfers once its synchronizer has released,
at most four aclk cycles later.

3 Registers
===========

The registers are 32 bits wide. Unlisted bits read as 0 and are ignored on
writes. Reset values apply after rst_n. A bit of type RW1C is cleared by
writing 1 to it and kept by writing 0. The map below holds for every level
of release 1.8, whose ``ID`` gives version 3. The release notes list the
versions of earlier releases and their errata. Offsets 0x0048 to 0x0FFC are
not mapped, and every access to them gets SLVERR (section 2).

.. table:: Register map

   ======  ===============  ====  ==========  ===============================================================
   Offset  Name             Type  Reset       Fields
   ======  ===============  ====  ==========  ===============================================================
   0x0000  ``ID``           RO    0x53514D03  Block identifier, [7:0] version (3)
   0x0004  ``CTRL``         RW    0           [0] ENABLE, [1] HOLD, [2] CODE (0: chip A, 1: chip B)
   0x0008  ``STATUS``       RO    0           [0] BUSY, [1] HELD, [2] SPEC_FAIL, [3] TAP_FAIL, [4] ALARM,
                                              [5] TAP_SET, [6] TAP_VALID, [7] SPEC_VALID
   0x000C  ``SNAPS``        RW    1           [7:0] snapshots in an interval (0 reads back, acts as 1)
   0x0010  ``EPOCHS``       RW    1           [7:0] epochs in a tap interval (0 reads back, acts as 1)
   0x0014  ``SPEC_COUNT``   RO    0           [15:0] spectrum intervals closed since enable (wraps)
   0x0018  ``TAP_COUNT``    RO    0           [15:0] tap intervals closed since enable (wraps)
   0x001C  ``SPEC_RESULT``  RO    0           [9:0] failing bins of the last spectrum job,
                                              [24:16] lowest failing bin (0 when none)
   0x0020  ``TAP_SCALE``    RO    0           [5:0] common shift s of the last tap job
   0x0024  ``PEAK_MAG``     RO    0           [17:0] magnitude of the centre tap, last tap job
   0x0028  ``PEAK_PHASE``   RO    0           [15:0] phase of the centre tap, last tap job
   0x002C  ``TAP_FAIL_LO``  RO    0           Failing taps 0 to 31 of the last tap job, one bit a tap
   0x0030  ``TAP_FAIL_HI``  RO    0           Failing taps 32 to 63 of the last tap job
   0x0034  ``SNAP_CYCLES``  RO    0           [12:0] largest clk_div2 cycles of one snapshot since enable
   0x0038  ``LATENCY``      RO    0           [15:0] largest clk_div4 cycles from a close notice to the
                                              verdict since enable (specification, section 6)
   0x003C  ``N_TAPS``       RO    N_TAPS      [7:0] number of complex taps
   0x0040  ``ALARM_MASK``   RW    0           [0] SPEC, [1] TAP: a 1 keeps that verdict off the alarm
   0x0044  ``ALARM_LOG``    RW1C  0           [0] SPEC, [1] TAP: that verdict has driven the alarm to 1
                                              since the bit was last cleared
   ======  ===============  ====  ==========  ===============================================================

``STATUS`` fields are defined as follows.

.. table:: STATUS fields

   ==========  ======================================================================================
   Field       Meaning
   ==========  ======================================================================================
   BUSY        1 while ENABLE is 1 and HELD is 0, or while an FFT, an add pass or a job still runs
   HELD        1 once both paths have stopped and both verdicts are formed, until ENABLE is cleared
   SPEC_FAIL   Latest spectrum verdict, whatever ``ALARM_MASK`` holds
   TAP_FAIL    Latest tap verdict, whatever ``ALARM_MASK`` holds
   ALARM       Value of the ``alarm`` port
   TAP_SET     Set (0 or 1) that holds the last closed tap interval, 0 until the first tap close
               since enable
   TAP_VALID   1 once a tap interval has closed since enable
   SPEC_VALID  1 once a spectrum interval has closed since enable
   ==========  ======================================================================================

Writing ``CTRL`` is accepted, apart from a write that sets ``ENABLE`` while
the work of the last enable still runs (``ENABLE`` 0 and ``BUSY`` 1). Such a
write gets SLVERR and changes no field, so software restarts by clearing
``ENABLE``, waiting for ``BUSY`` to read 0, and setting it.

``CODE`` must not change while ``ENABLE`` is 1, other than in the write that
sets ``ENABLE``. ``HOLD`` may be written at any time. While enabled, a write of
``HOLD`` takes effect at the next sample of either path (section 2.2 of the
specification). The first path that samples ``HOLD`` set stops, and the other
stops at its own next boundary, whatever ``HOLD`` then reads. Once one path
has stopped, writes of ``HOLD`` change nothing until ``ENABLE`` is cleared,
and ``HELD`` rises once both paths have stopped and both verdicts are formed.

``ALARM_MASK`` and ``ALARM_LOG`` act on the alarm as the specification
describes in section 2.9. Their fields are shown below.

.. table:: ALARM_MASK and ALARM_LOG fields

   ========  ==========================================  ===========================================
   Bit       ``ALARM_MASK``                              ``ALARM_LOG``
   ========  ==========================================  ===========================================
   [0] SPEC  1 keeps the spectrum verdict off ``alarm``  1 once the spectrum verdict has driven
             and out of the log                          ``alarm`` to 1 since the bit was cleared
   [1] TAP   1 keeps the tap verdict off ``alarm``       1 once the tap verdict has driven
             and out of the log                          ``alarm`` to 1 since the bit was cleared
   ========  ==========================================  ===========================================

Both registers accept a write at any time, whether monitoring is enabled,
held or stopped and whatever ``BUSY`` reads, under the rules of section 2 for
every register. A write to ``ALARM_MASK`` acts at the alarm's next load. With
the verdicts steady, ``alarm`` keeps its old value until the write is
presented, changes at most once, and shows the new value when the write's
response is presented.

A clear log bit is set in the clk cycle in which the alarm flop first loads
1 with that verdict's term at 1, which is a rise of ``alarm`` when the other
term is 0. A read of ``ALARM_LOG`` accepted after such a rise shows the bit,
a read answered before it does not, and a read that spans it may show either.
A write of 1 that meets a set of the same bit in one clk cycle leaves the bit
at 1, so no rise is lost. While ``alarm`` stands on a verdict, its log bit
reads 1 again after a clear. The enabling write leaves both registers as
they are, and only rst_n clears them.

4 Memory windows
================

The memories are reached through the windows below. Every window access is
answered with SLVERR, without touching the memory, while ``STATUS.BUSY`` is
1. A window is therefore read or written only while monitoring is stopped or
held, and never meets a unit's access on the same memory.

.. table:: Memory windows

   ===============  ====  ======  ====================================================================
   Offsets          Type  Memory  Word
   ===============  ====  ======  ====================================================================
   0x1000-0x13FC    RW    u_twid  Twiddle ``t`` at 0x1000 + 4t: [31:16] real, [15:0] imaginary, Q1.15
   0x2000-0x27FC    RW    u_mask  Mask word ``w`` at 0x2000 + 4w
   0x4000-0x47FC    RO    u_spec  Power sum of bin ``b`` at 0x4000 + 4b, unsigned
   0x8000-0x87FC    RO    u_avg   Word ``a`` at 0x8000 + 8a: bits [31:0] at +0, bits [63:32] at +4
   ===============  ====  ======  ====================================================================

Mask words 0 to 255 hold the spectrum masks and words 256 to 255 + N_TAPS the
tap masks. Their fields are shown below.

.. table:: Mask words

   ==============  ==========  ==========  ===========  ===========
   Words           [31:24]     [23:16]     [15:8]       [7:0]
   ==============  ==========  ==========  ===========  ===========
   w = 0 to 255    upper 2w+1  lower 2w+1  upper 2w     lower 2w
   256 + k         phase       sym         upper        lower
   ==============  ==========  ==========  ===========  ===========

Average word ``a = 128 * set + 2 * tap + component`` holds a 64-bit two's
complement sum (component 0 for I, 1 for Q). The contents of every memory are
undefined after rst_n (specification, section 3).

5 Requests that meet
====================

The outcome wherever two requests can meet on one address or resource is
shown below.

.. table:: Meeting requests

   ===============================================  ==================================================================
   Requests                                         Outcome
   ===============================================  ==================================================================
   AXI window access and any unit, on any memory    Cannot meet: the access gets SLVERR while BUSY is 1
   Two AXI writes to one register                   Taken in order of acceptance; the later value stays
   Complete AXI write and read waiting together     The one complete first goes first, the write on a tie
   Write to CTRL during a close                     The close completes; a cleared ENABLE stops the next step
   Write setting ENABLE while the last work runs    Cannot meet: the write gets SLVERR while ENABLE is 0 and BUSY is 1
   Count dump and closing dump in one cycle         One dump: the closing dump, into the closing set
   Add pass and metric read on u_avg                Add pass first; the metric read waits
   Spectrum job and tap job on u_mask               One job at a time. A tap job whose add passes have finished goes
                                                    first. While the passes run, a waiting spectrum job goes first
                                                    only if the tap job has waited less than 2 x N_TAPS + 3
                                                    clk_div4 cycles (specification, section 2.8)
   Averager and spectrum job on u_spec port A       Cannot meet: stage 9 is at least 4,608 clk_div2 cycles away
   AXI access during rst_n                          Taken only until the readies fall, at the second aclk edge after
                                                    rst_n falls (the third in a capture-window race), and answered
                                                    SLVERR. One accepted before rst_n gets SLVERR unless the core had
                                                    completed it; one that the core answered in the last clk cycle
                                                    before rst_n gets that answer or SLVERR
   AXI access during aresetn alone                  Dropped whole or completed whole in the core, no response
   Clear and set of one ALARM_LOG bit in one cycle  The set wins and the bit stays 1
   ALARM_MASK write and a new verdict in one cycle  The alarm's next load takes the new mask and the new verdict
   ===============================================  ==================================================================

6 Scan capture
==============

In capture mode (``scan_mode`` 1, ``scan_en`` 0) every domain runs on
scan_clk, as the specification describes in section 4.4. The mode is entered
from reset with every clock stopped low, and left into reset the same way.
The ports then behave as follows, with every AXI signal sampled and driven on
the rising edge of scan_clk in place of aclk.

.. table:: Ports in capture mode

   ==============================  ===================================================================
   Ports                           Behaviour
   ==============================  ===================================================================
   ``clk``, ``aclk``               Held low
   ``rst_n``, ``aresetn``          No effect, at either level
   ``tap_*``                       Sampled as in functional mode. Monitoring is not defined and
                                   ``CTRL.ENABLE`` must stay 0
   ``s_axi_*``                     As in functional mode, on scan_clk, with the latencies below
   ``alarm``                       Low, as after reset
   ``scan_in``                     Not read while ``scan_en`` is low
   ``scan_out``                    Not defined, because each shows the last flop of its chain once
                                   the chains are stitched
   ==============================  ===================================================================

The slave's readies rise at the 18th rising edge of scan_clk after
``scan_mode`` rises, once the clk domain has counted its 16 ready cycles and
the ready flag has passed its synchronizer, so the first transfer can be
accepted at the 19th edge. A transfer that meets an idle slave, accepted
after the response handshake of the one before and with no other transfer
waiting, then takes the number of scan_clk cycles below,
counted from the edge that accepts it (for a write, the later of its address
and data handshakes) to the edge of its response handshake, with
``s_axi_bready`` and ``s_axi_rready`` high.

.. table:: Transfer latencies in capture mode

   ========================================  ==============  ===============
   Transfer                                  Memory clock    scan_clk cycles
   ========================================  ==============  ===============
   Register access, or any refused transfer  none            5
   A 32-bit word of u_twid, u_spec, u_avg    clk_div2        9
   A 32-bit word of u_mask                   clk_div4        9
   ========================================  ==============  ===============

The clock gates follow their enables in capture mode as in functional mode
(specification, section 4.4), so a register behind a shut gate holds the
value that a scan pattern loaded; the ports behave as the table above says.

The window latency is the same on both memory clocks because every domain
takes the same edge. A domain that captured on the other edge of scan_clk
would answer in a different number of cycles, so these latencies check the
capture edge of each domain at the ports.
