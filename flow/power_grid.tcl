# ============================================================================
# power_grid.tcl : rails, TopMetal1 straps and macro grids
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_database $flow_dir/floorplan.odb

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

# global_connect skips do-not-touch cells, so the root delay cell is
# released while its supplies are joined.
set root_delay [get_cells $core_delay_cell]
unset_dont_touch $root_delay

add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $power_net  -pin_pattern {^VDD!$}
add_global_connection -net $power_net  -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_dont_touch $root_delay

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# pdngen reads a macro's halo without its orientation, so above the pin edge
# of an MX macro it kept the core grid 20 um away and left the rows there
# without a via to TopMetal1. The halos are lifted while the grids are
# defined and built, and placement keeps its own blockages.
set halos {}
foreach inst [[ord::get_db_block] getInsts] {
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        lappend halos $inst [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
        $inst setHalo 0 0 0 0 0
    }
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The TopMetal1 straps are the block's supply pins, TopMetal2 is the chip's.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $strap_layer -width $strap_width \
    -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid core_grid -layers [list Metal1 $strap_layer]

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The SRAM supplies are upright Metal4 bars, which Metal5 straps across the
# whole macro pick up and carry to TopMetal1.
define_pdn_grid -name macro_grid -macro -cells $sram_name -voltage_domains CORE \
    -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid macro_grid -layer $macro_strap_layer -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid macro_grid -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid macro_grid -layers [list $macro_strap_layer $strap_layer]

pdngen

foreach {inst halo} $halos {
    $inst setHalo {*}$halo 0
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}

write_db $flow_dir/power_grid.odb
