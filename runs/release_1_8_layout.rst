..
   ----------------------------------------------------------------------------
   release_1_8_layout.rst  Layouts and tests of release 1.8
   ----------------------------------------------------------------------------

==================================
Run record: Layouts of release 1.8
==================================

1. Runs
=======

Release 1.8 lays every level out afresh from its copy: the release 1.3 copy
with the patches of ``fixes/series``, and for the derivatives their own
patches on top. Each layout was run with ``make VARIANT=<v> final
THREADS=4`` to ``THREADS=8`` in the working checkout, about three minutes
from synthesis to GDS each. The runs below decided something.

.. table:: Runs of release 1.8 before sign-off

   ================  =====================================================  ====================================================
   Run               What                                                   Decided
   ================  =====================================================  ====================================================
   r18_layout_1      All four layouts with the HOLD, reset and chip line    The compact and single-port flows moved 150 and 144
                     changes (no latency change yet)                        of 173 pins: their pins are now fixed at their
                                                                            own release 1.5 and 1.6 abstracts
   r18_pre_signoff   Whole sign-off of the first 117.6 MHz layout in a      Every check passed but ``rebuilt`` (views not yet
                     copy of the working tree (DEF 6b5bf60a4738)            written) and ``record`` (figures moved), DRC in
                                                                            2,297 s: the layout class is sound
   r18_race_1        First reset race bench on the first RTL                Scenario 2 failed: the answer's SLVERR gate was read
                                                                            by 33 flops at one edge
   r18_race_2        Races at every edge of a transfer                      An answer could load into some of its flops only,
                                                                            and a full flag could come without its payload
   r18_layout_2      All four layouts of the final RTL                      Pins equal to each slot's abstract
   release_1_8_eco   Whole sign-off of the 117.6 MHz layout 8d6f3f2875b0    SIGNOFF PASS with 32 checks, but the final floorplan
                     and its project checks (commit ff80421)                check failed on tap_i[1] (60.5 um, bound 60)
   r18_layout_3      117.6 MHz layout with the clk pin's rows kept free     tap_i[1] at 27.9 um, digests below
                     of port chains
   ================  =====================================================  ====================================================

2. Reset races
==============

The reset race bench (verification, section 12.1) found three faults in the
first versions of the mend, each fixed before the final layouts.

* The first answer stage gated both ``regs_error`` and the 32 bits of
  ``regs_rdata`` on the ready flag. A fall of the flag inside the capture
  window of that edge resolved differently in the 33 flops, so a read came
  back OKAY with part of its data zeroed (random mixes of case 2). Only
  ``regs_error`` now reads the flag, and the slave drops the data of every
  SLVERR.
* The gate first took the answer's read flag from the first stage, which
  loads in the same race as the data. A flag that had not loaded left a mixed
  answer OKAY. The gate now cuts every answer whose second edge sees the
  flag low.
* At the handshake edge, a channel's full flag and its payload flops loaded
  on the same take term, which reads the readies that rst_n drops at once, so
  a full flag could come with the previous transfer's payload. An empty
  channel's flops now follow the bus at every edge.

A fourth finding is not mended and is listed (verification, section 12.5):
a master and the slave can disagree on a handshake that the readies' fall
meets, because the interface specification asks for the readies to fall at
once with rst_n and the testbench of the customer checks that no ready is
high while rst_n is low. A version with the readies one aclk edge late was
tried: four runs of that testbench failed on that check (``reset_core``,
``reset_min``, ``divider_phase``, ``busy_reset``), and two on the
capture-mode timing of the readies.

3. Port register of tap_i[1]
============================

In run release_1_8_eco every check of sign-off passed, and the project's
final floorplan check failed on one port wire, shown below.

.. code-block:: text

   FAIL port_wire/tap_i[1]: 60.5 um to u_tap.port_i\[1\]$_DFF_PP0_ through 3 buffers (routed), at most 60

The pin of tap_i[1] lies 0.8 um above the clk pin. After global placement
the register stood 12.0 um from the core edge in the clk pin's row, where
``flow/port_registers.tcl`` held it. Clock tree synthesis then put the clk
root and the divider in the same row and the ones on either side, and the
register ended FIXED at 61.9 um, with two delay cells of hold repair left at
the edge (release 1.2 passed with the same pins at 43.8 um). A wider search
(six rows in place of three) changed nothing, because the row was empty
when the chains were placed. The script now keeps ``PORT_CLOCK_ROWS`` rows
on either side of the clk pin's row free of chains where a layout sets it,
and ``flow/config_eco.mk`` sets 2. The register of tap_i[1] then lies
27.9 um of routed wire from its pin. Without the variable the script places
as before, and the other four layouts were run again with the same digests.

4. Final layouts
================

.. table:: Layouts of the final RTL (runs r18_layout_2 and r18_layout_3)

   ======================  ============  =====================  ===========================  ===================
   Layout                  DEF sha256    Flow setup / hold, ns  Pins against the slot        Levels
   ======================  ============  =====================  ===========================  ===================
   117.6 MHz grade         f9f48549333a  +0.959 / +0.013        173 of 173 at release 1.3's  manakin_sqm,
                                                                                             manakin_sqm_eco
   143.22 MHz grade        dffe52ea3684  +0.430 / +0.012        173 of 173 at release 1.3's  manakin_sqm_143
   Compact derivative      f37a944206a7  +1.180 / +0.004        173 of 173 at release 1.5's  manakin_sqm_compact
   Single-port derivative  dbf9ff4f9e27  +0.836 / +0.016        173 of 173 at release 1.6's  manakin_sqm_1p,
                                                                                             manakin_sqm_1p_eco
   ======================  ============  =====================  ===========================  ===================

The flow's figures come from its own timer after the last repair round, in
the functional mode at the slow corner; sign-off's are in the release run's
record. The release 1.2 layout, rebuilt as the slot's reference, kept its
digest 9cf89d34486c. The pins were compared as the centre of each DEF pin
against its rectangle in the committed abstract, within 1 um.
