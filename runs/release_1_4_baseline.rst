..
   ----------------------------------------------------------------------------
   release_1_4_baseline.rst  The release 1.3 layout at the 143.22 MHz periods
   ----------------------------------------------------------------------------

===============================================================
Run record: release 1.3 layout timed at the grade's periods
===============================================================

1. Run
======

``make grade-baseline`` (run ``grade_baseline``, from the tree of the commit that
adds this record)
times the routed release 1.3 layout (DEF sha256 2dd2215f4676) with the
grade's constraints, ``constraints/func_143.sdc`` in functional mode and the
unchanged ``constraints/shift.sdc`` in shift mode, at the slow and the fast
corner, one corner a session (``grade/endpoints.tcl``). The parasitics are
those that sign-off extracted from that layout in the release 1.3 sign-off
run of this build folder. Every endpoint is timed, and every one that misses
setup or hold is listed by unit and clock group in
``runs/reports/endpoints_1_3_at_143.rst`` (``grade/endpoint_table.py``).

The cell library is read twice. Sign-off reads the flow platform's copy of
the kit's cell library (revision 0.1.3); the layout flow, synthesis and the
project's own timing scripts read the kit's own folder (revision 0.1.4),
whose slow corner is slower on these paths. With sign-off's library this
script gives sign-off's own release 1.3 figure for the worst clk path
(+1.371 ns at 8.5 ns, ``u_corr.g_tap[21].u_tap.acc_i[23]``), so the first
column below is what sign-off would report at the grade's periods.

2. Result
=========

.. table:: Failing endpoints of the release 1.3 layout at the grade's periods

   ======  ======  ==============  ===========  =====================  ============  ============  =============
   Mode    Corner  Check           Clock group  Unit                   Sign-off lib  Kit lib       Worst (kit)
   ======  ======  ==============  ===========  =====================  ============  ============  =============
   func    slow    setup           clk to clk   u_corr.g_tap[*].u_tap  7, -0.102     67, -0.494    acc_*[20..23]
   func    slow    hold            all          all                    0             0
   func    fast    setup and hold  all          all                    0             0
   shift   slow    setup and hold  scan_clk     all                    0             0
   shift   fast    setup and hold  scan_clk     all                    0             0
   ======  ======  ==============  ===========  =====================  ============  ============  =============

Each cell gives the number of failing endpoints and the worst slack in ns.
The only class that fails is the correlator's accumulate loop: the top four
bits (20 to 23) of the 48 accumulators ``acc_i`` and ``acc_q`` of the 24
taps, from the shared addend registers ``u_corr.add_i`` and ``u_corr.add_q``.
With the kit's library the failing endpoints are bit 23 (34), bit 22 (21),
bit 21 (11) and bit 20 (1), spread over 23 of the 24 taps.

The worst slack of every other clock group at the slow corner with sign-off's
library, functional mode:

.. table:: Worst setup slack by clock group, slow corner (sign-off's library)

   ==================  =========  ===============================================
   Launch to capture   Slack, ns  Endpoint
   ==================  =========  ===============================================
   clk to clk          -0.102     ``u_corr.g_tap[21].u_tap.acc_i[23]``
   clk to clk_div4     +0.753     ``u_agent_div4.mem_wdata[0]`` (scan data, lockup)
   clk_div4 to clk     +0.915     ``u_regs.regs_rdata[23]``
   aclk to clk         +1.072     ``u_regs.regs_rdata[20]``
   clk to clk_div2     +1.394     ``u_corr.hold_word_q[6]``
   clk_div2            +1.475     ``u_fft.write_data[15]``
   clk to aclk         +2.860     reset synchronizer (recovery)
   aclk                +3.257     ``u_axi.w_data[20]``
   clk_div2 to clk     +4.335     ``u_regs.held``
   clk_div4            +11.122    ``u_metric.u_cordic.x_stage[0][16]``
   ==================  =========  ===============================================

No path that spans a whole divided-clock period comes within the 2.945 ns
(clk_div2) or 5.890 ns (clk_div4) that such a path loses: the worst within
clk_div2 is +1.475 ns at the grade's period (+4.42 ns at 17 ns), and within
clk_div4 +11.1 ns. Hold is unchanged by the periods apart from the setup
uncertainty, which hold does not use; the worst hold slack is +0.014 ns in
shift mode at the fast corner, as at release 1.3. The port paths meet: the
alarm output and ``tap_*`` inputs are not among the worst paths of clk.

3. Plan of the fixes by class
=============================

* Correlator accumulate loop (clk to clk, 48 accumulators, bits 20 to 23).
  The path is the shared addend register (``add_i[0]``, ``add_q[0]``) through
  its fanout tree to all 24 taps (about 0.8 ns from the register's output to
  the first adder gate), the chip XOR, and the 24-bit ripple sum of the
  accumulator with the sign-extended addend (about 5.6 ns). The fixes go in
  order of area, as the review of the plan asks (G-1): synthesis and layout
  at the grade's periods first, since synthesis at 8.5 ns traded all its
  spare time for area; then, only if a report shows that they cannot meet
  the loop, a register copy of the addend for each group of taps, placed
  beside them; a carry select on the top bits only if still short.
* Every other group: none fails. The narrowest groups (clk to clk_div4 scan
  data +0.75 ns, clk_div4 and aclk to clk register reads +0.9 to +1.1 ns) are
  watched through the layout.
* Hold: the trees are built again, so hold is repaired as in every release;
  shift mode keeps its own round in the final ECO stage.
