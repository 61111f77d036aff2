# ============================================================================
# floorplan_bad.tcl : placed design with one floorplan fault per rule
# ============================================================================

source flow/setup.tcl
load_database $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

# utilization: core widened by a third
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] \
    [expr {[$core xMin] + 4 * [$core dx] / 3}] [$core yMax]]

# orientation: u_coef1 turned to face its pins away from band W1
set coef1 [$block findInst u_coef1.u_ram]
set corner [list [[$coef1 getBBox] xMin] [[$coef1 getBBox] yMin]]
$coef1 setPlacementStatus PLACED
$coef1 setOrient R0
$coef1 setLocation {*}$corner

# keep-out: a register moved onto the pinless edge of u_ifft0
set ifft0 [[$block findInst u_ifft0.u_ram] getBBox]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        $inst setLocation [expr {[$ifft0 xMin] + 100 * $dbu}] [expr {[$ifft0 yMax] + 2 * $dbu}]
        break
    }
}

# pin-side: err_valid moved to the north edge
set pin [lindex [[$block findBTerm err_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMin] + 50 * $dbu}] [expr {[$die yMax] - $dbu}] \
    [expr {[$die xMin] + 51 * $dbu}] [$die yMax]

# routing-layer: rst_n given a second shape on TopMetal2
set pin [lindex [[$block findBTerm rst_n] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
odb::dbBox_create $pin [$tech findLayer TopMetal2] [$box xMin] [$box yMin] [$box xMax] [$box yMax]

# power-layer: a VDD strap on TopMetal2
set wire [odb::dbSWire_create [$block findNet $power_net] ROUTED]
odb::dbSBox_create $wire [$tech findLayer TopMetal2] [$core xMin] [$core yMin] \
    [expr {[$core xMin] + 4 * $dbu}] [$core yMax] STRIPE

# scan-chains: one scan flop cut from its chain
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
        break
    }
}

write_db $flow_dir/floorplan_bad.odb
