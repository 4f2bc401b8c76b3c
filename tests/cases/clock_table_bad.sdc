# -----------------------------------------------------------------------------
# clock_table_bad.sdc  Functional constraints with aclk delivered late
# -----------------------------------------------------------------------------

source constraints/func.sdc

# aclk arrives 3 ns after clk at the block pins, as from a top divider that
# was left unbalanced. No tree can absorb that within the crossing limit.
set_clock_latency -source 3.000 [get_clocks aclk]
