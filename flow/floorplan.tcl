# ============================================================================
# floorplan.tcl : core size, macro bands, pins and scan flops
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(SYNTH_NETLIST)
link_design $design_name
set_dont_use $dont_use
read_flow_constraints

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------

# The root delay cell is a buffer to the tools, so it is kept out of buffer
# removal and resizing. The clock muxes stay free, because the resizer
# refuses to buffer a net with a do-not-touch load (scan_mode).
set_dont_touch [get_cells $core_delay_cell]

set abc_buffers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend abc_buffers [$inst getName]
    }
}
puts "ABC buffers removed: [llength $abc_buffers]"
if {[llength $abc_buffers]} {
    remove_buffers {*}$abc_buffers
}

# IHP's scan swap fails once the power grid exists, so it runs here. The
# chains are stitched after global placement.
scan_replace

# The dividers on the clk_core port net are clock generators that shift
# mode bypasses through the clock muxes. They go back to plain flops, so
# that scan_en and the chains never reach a register clocked at the pin.
set dividers {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$inst findITerm SCD] eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    if {[llength [[$clock_pin getNet] getBTerms]]} {
        lappend dividers $inst
    }
}
foreach inst $dividers {
    set name   [$inst getName]
    set plain  [regsub {^sg13g2_s} [[$inst getMaster] getName] sg13g2_]
    set master [[ord::get_db] findMaster $plain]
    if {$master eq "NULL"} {
        error "$name: no plain flop $plain"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            $iterm connect $net
        }
    }
}
puts "dividers kept out of scan: [llength $dividers]"
if {[llength $dividers] != 2} {
    error "expected 2 dividers on the clk_core port net, found [llength $dividers]"
}

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_x [expr {double([$site getWidth]) / $dbu}]
set row_y  [expr {double([$site getHeight]) / $dbu}]

if {abs($core_width / $site_x - round($core_width / $site_x)) > 1e-6
        || abs($core_height / $row_y - round($core_height / $row_y)) > 1e-6} {
    error "core $core_width x $core_height um is not a whole number of sites and rows"
}
set margin_x    [expr {$site_x * ceil($core_margin / $site_x)}]
set margin_y    [expr {$row_y * ceil($core_margin / $row_y)}]

set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 [expr {$core_ux + $margin_x}] [expr {$core_uy + $margin_y}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]

set handle [open $reports_dir/floorplan_size.txt w]
puts $handle [format "%-28s %12d"   "standard cells"          $cell_count]
puts $handle [format "%-28s %12.1f" "cell area (um2)"         $cell_area]
puts $handle [format "%-28s %12.1f" "macro area (um2)"        $macro_area]
puts $handle [format "%-28s %12.1f" "core width (um)"         $core_width]
puts $handle [format "%-28s %12.1f" "core height (um)"        $core_height]
puts $handle [format "%-28s %12.3f" "utilization at netlist"  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $handle

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# ----------------------------------------------------------------------------
# Macro bands
# ----------------------------------------------------------------------------

# Each column is listed from the top. R0 faces the pins down and MX faces
# them up, so every band but E2 has macro pins on both edges.
set west_column {u_coef0 R0 W1 u_coef1 MX gap u_ifft0 R0 W2 u_ifft1 MX gap u_hist1 R0 W3 u_hist0 MX}
set east_column {u_repl0 R0 E1 u_repl1 MX E2 u_repl2 R0 E3 u_repl3 MX}
set band_weight [dict create W1 1.0 W2 2.4 W3 0.8 E1 1.0 E2 5.0 E3 1.0]

set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [lindex [split [$inst getName] .] 0] $inst
    }
}

set macro_master [[dict get $macros u_coef0] getMaster]
set macro_width  [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

proc snap {value step} {
    return [expr {$step * round($value / $step)}]
}

proc place_column {column x_left} {
    global core_uy core_height macro_height pinless_halo row_y band_weight macros
    set fixed [expr {2 * $pinless_halo}]
    set weight 0.0
    foreach {item} $column {
        if {[string match u_* $item]} {
            set fixed [expr {$fixed + $macro_height}]
        } elseif {$item eq "gap"} {
            set fixed [expr {$fixed + 2 * $pinless_halo}]
        } elseif {[dict exists $band_weight $item]} {
            set weight [expr {$weight + [dict get $band_weight $item]}]
        }
    }
    set band_unit [expr {($core_height - $fixed) / $weight}]

    set top [expr {$core_uy - $pinless_halo}]
    foreach {item} $column {
        if {[string match u_* $item]} {
            set name $item
        } elseif {$item in {R0 MX}} {
            set y [snap [expr {$top - $macro_height}] $row_y]
            place_macro -macro_name [[dict get $macros $name] getName] \
                -location [list $x_left $y] -orientation $item
            set top $y
        } elseif {$item eq "gap"} {
            set top [expr {$top - 2 * $pinless_halo}]
        } else {
            set top [expr {$top - [dict get $band_weight $item] * $band_unit}]
        }
    }
}

set west_x [snap [expr {$core_lx + $pinless_halo}] $site_x]
set east_x [snap [expr {$core_ux - $pinless_halo - $macro_width}] $site_x]
place_column $west_column $west_x
place_column $east_column $east_x

# Keep-outs in the macro's own frame: the pin edge keeps a narrow strip so
# that the read registers sit at the pins, the other edges keep the wide one.
foreach {name inst} $macros {
    set spine_side [expr {[[$inst getBBox] xMin] < $west_x * $dbu + 1 ? "right" : "left"}]
    set left  [expr {round(($spine_side eq "left" ? $spine_halo : $pinless_halo) * $dbu)}]
    set right [expr {round(($spine_side eq "right" ? $spine_halo : $pinless_halo) * $dbu)}]
    $inst setHalo $left [expr {round($pin_halo * $dbu)}] $right [expr {round($pinless_halo * $dbu)}] 0
    $inst setPlacementStatus FIRM
}

cut_rows -halo_width_x $pinless_halo -halo_width_y $pin_halo

foreach {name inst} $macros {
    set box  [$inst getBBox]
    set halo [$inst getTransformedHalo]
    set lx [expr {[$box xMin] - [$halo xMin]}]
    set ly [expr {[$box yMin] - [$halo yMin]}]
    set ux [expr {[$box xMax] + [$halo xMax]}]
    set uy [expr {[$box yMax] + [$halo yMax]}]
    odb::dbBlockage_create $block $lx $ly $ux $uy
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

place_block_pins

write_db $flow_dir/floorplan.odb
