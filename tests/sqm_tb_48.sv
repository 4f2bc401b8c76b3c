// -----------------------------------------------------------------------------
// sqm_tb_48.sv  Testbench with the block at 48 taps
// -----------------------------------------------------------------------------

config sqm_tb_48;
    design work.sqm_tb;
    instance sqm_tb.dut use #(.N_TAPS(48));
endconfig
