# -----------------------------------------------------------------------------
# floorplan_bad_1p.tcl  Single-port derivative's CI layout broken against its rules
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
set core  [$block getCoreArea]

# Core cut to its lowest 340 rows
set rows [lsort -integer -index 1 [lmap row [$block getRows] {list $row [[$row getBBox] yMin]}]]
foreach entry [lrange $rows 340 end] {
    odb::dbRow_destroy [lindex $entry 0]
}

# Twiddle bank moved east with its pins turned south, leaving the scan pins
# a window of about 22 um at the south-east corner
set twid [$block findInst u_twid.u_macro]
set twid_width [[$twid getMaster] getWidth]
set twid_x [expr {[$core xMax] - round(41.6 * $dbu) - $twid_width}]
set twid_x [expr {$twid_x - $twid_x % 5}]
$twid setPlacementStatus PLACED
$twid setOrient R0
$twid setLocation $twid_x [$core yMin]

# Working bank 0 lowered, so that its pins face the spectrum bank's top edge
# 40 um away
set spec  [$block findInst u_spec.u_macro]
set work0 [$block findInst u_work0.u_macro]
$work0 setPlacementStatus PLACED
$work0 setLocation [[$work0 getBBox] xMin] [expr {[[$spec getBBox] yMax] + 40 * $dbu}]

# Mask bank turned a quarter where it stands
set mask [$block findInst u_mask.u_macro]
$mask setPlacementStatus PLACED
$mask setOrient R90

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

# A plain flop outside the divider and the synchronizers
set plain_flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] u_corr.plain_flop]
$plain_flop setLocation [expr {[$core xMin] + 400 * $dbu}] [expr {[$core yMin] + 600 * $dbu}]
$plain_flop setPlacementStatus PLACED

write_def $::env(DEF_OUT)
