# -----------------------------------------------------------------------------
# synth.tcl  gatesyn synthesis of manakin_sqm
# -----------------------------------------------------------------------------
# Run as: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set top manakin_sqm

set kit     $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell $kit/sg13g2_stdcell
set sram    $kit/sg13g2_sram
set macros {
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}

set_thread_count 8

# =============================================================================
# Libraries
# =============================================================================

read_liberty $stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $stdcell/lef/sg13g2_tech.lef
read_lef $stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}

# Scan flops are left to the layout's scan replacement, and clock gates and
# clock muxes come only from their wrappers.
set_dont_use {
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
}

# =============================================================================
# Design
# =============================================================================

read_rtl -top $top {*}$rtl_files

# Registers pair one to one with the RTL, for the equivalence check and the
# sign-off's register check, and none holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# =============================================================================
# Synthesis
# =============================================================================

synthesize -stages $out_dir/stages -effort high

write_netlist $out_dir/$top.v
report_results           > $out_dir/results.txt
report_cell_usage        > $out_dir/cell_usage.txt
report_estimate          > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/checks.txt
