# -----------------------------------------------------------------------------
# floorplan_bad.tcl  CI layout broken against the floorplan rules
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $sram_lef/RM_IHPSG13_{1P_256x32,1P_256x64,1P_512x32,2P_512x32}_c2_bm_bist.lef] {
    read_lef $lef
}
read_def $::env(DEF_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Twiddle bank turned a quarter, as in the first floorplan
set twid [$block findInst u_twid.u_macro]
$twid setPlacementStatus PLACED
$twid setOrient R90

# Mask bank dropped into the strip in front of u_work1's pins
set work1 [$block findInst u_work1.u_macro]
set mask  [$block findInst u_mask.u_macro]
set box   [$work1 getBBox]
$mask setPlacementStatus PLACED
$mask setLocation [$box xMin] [expr {[$box yMin] - [[$mask getMaster] getHeight] - 30 * $dbu}]

# Epoch strobe moved to the east edge
set pin    [lindex [[$block findBTerm tap_epoch] getBPins] 0]
set shape  [lindex [$pin getBoxes] 0]
set layer  [$shape getTechLayer]
set length [expr {[$shape xMax] - [$shape xMin]}]
set low    [$shape yMin]
set high   [$shape yMax]
set east   [[$block getDieArea] xMax]
odb::dbBox_destroy $shape
odb::dbBox_create $pin $layer [expr {$east - $length}] $low $east $high

# Register of tap_i[3] moved 300 um east of its pin, behind its port buffer
proc only_load {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getInst] }
    }
}
set port_buffer [only_load [[$block findBTerm {tap_i[3]}] getNet]]
set tap_register [only_load [[$port_buffer findITerm X] getNet]]
set location [$tap_register getLocation]
$tap_register setPlacementStatus PLACED
$tap_register setLocation [expr {[lindex $location 0] + 300 * $dbu}] [lindex $location 1]

# An FFT flop on clk_div2 made to load the output of an AXI flop on aclk
proc first_flop {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]] &&
            [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
}
set axi_flop [first_flop u_axi.*]
set fft_flop [first_flop u_fft.*]
set axi_q [[$axi_flop findITerm Q] getNet]
set fft_d [$fft_flop findITerm D]
$fft_d disconnect
$fft_d connect $axi_q

write_def $::env(DEF_OUT)
