# ============================================================================
# rev2.tcl : functional ECO of layout revision 2 on release 1.2
# ============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow report.tcl]

set start_dir $flow_dir
set flow_dir  [file normalize build/rev2]
set reports_dir $flow_dir/reports
file mkdir $reports_dir
set figures $reports_dir/rev2_figures.txt
file delete $figures

load_database $start_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Port budgets count from the routed trees, so the parasitics are read
# before the constraints and again after them
foreach corner $flow_corners {
    read_spef -corner $corner $start_dir/final_$corner.spef
}
set ::clock_tree_built 1
read_flow_constraints
foreach corner $flow_corners {
    read_spef -corner $corner $start_dir/final_$corner.spef
}
write_corner_figures before $figures

source $flow_dir/cone.tcl

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# Each new register is placed beside a start register of its own domain,
# and enters the scan chain just ahead of it. cln_clipped goes with the
# cln_data registers at the east edge and clipped_q with ALIGN_ERROR in the
# register file.
set anchors [dict create \
    cln_clipped      {cln_data[8]} \
    u_regs.clipped_q {u_regs.align_error_q}]

# Liberty's fanout limit, which binds clock nets too
set max_loads 8

# Repeaters on the crossing net, one per span
set repeater_cell sg13g2_buf_4
set repeater_span 400.0
set near_distance 300.0

# Buffer for a full source net
set split_cell sg13g2_buf_2
set splits 0
set fanout_buffers 0

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc plain_name {name} {
    regsub -all {\\} $name {} plain
    set cut [string first {$_} $plain]
    if {$cut >= 0} {
        set plain [string range $plain 0 [expr {$cut - 1}]]
    }
    return $plain
}

proc db_name {name} {
    regsub -all {([][])} $name {\\\1} escaped
    return $escaped
}

set registers [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
        dict set registers [plain_name [$inst getName]] $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "rev2: register $name is not in the database"
    }
    return [dict get $::registers $name]
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_point {iterm} {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "NONE"} {
        return {}
    }
    return [inst_center $inst]
}

proc net_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Distance from a point to the box of a net's placed pins
proc net_distance {net point} {
    lassign $point x y
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set pin_point [iterm_point $iterm]
        if {$pin_point ne {}} {
            lappend xs [lindex $pin_point 0]
            lappend ys [lindex $pin_point 1]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
    }
    if {$xs eq {}} {
        return 1e30
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set dx [expr {max(0, [lindex $xs 0] - $x, $x - [lindex $xs end])}]
    set dy [expr {max(0, [lindex $ys 0] - $y, $y - [lindex $ys end])}]
    return [expr {$dx + $dy}]
}

# The nets of a source's buffer tree, from its own net down through buffers
# and delay cells
proc tree_nets {root} {
    set nets [list $root]
    set seen [dict create [$root getId] 1]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                set net [$output getNet]
                if {[$output isOutputSignal] && $net ne "NULL" && ![dict exists $seen [$net getId]]} {
                    dict set seen [$net getId] 1
                    lappend nets $net
                }
            }
        }
    }
    return $nets
}

# Nearest net with room for one more load
proc nearest_net {candidates point what} {
    set best NULL
    set best_distance 1e30
    foreach net $candidates {
        if {[net_loads $net] >= $::max_loads} {
            continue
        }
        set distance [net_distance $net $point]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best ne "NULL"} {
        return $best
    }

    # Every net of the tree is full. A buffer on the nearest one takes the
    # new load and that net's nearest load, so its count stays the same.
    foreach net $candidates {
        set distance [net_distance $net $point]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set moved NULL
    set moved_distance 1e30
    lassign $point x y
    foreach iterm [$best getITerms] {
        set pin_point [iterm_point $iterm]
        if {![$iterm isInputSignal] || $pin_point eq {}} {
            continue
        }
        set distance [expr {abs([lindex $pin_point 0] - $x) + abs([lindex $pin_point 1] - $y)}]
        if {$distance < $moved_distance} {
            set moved $iterm
            set moved_distance $distance
        }
    }
    if {$moved eq "NULL"} {
        error "rev2: no load of [$best getName] can move behind a buffer for $what"
    }
    set name "rev2_split_[incr ::splits]"
    set buffer [odb::dbInst_create $::block [$::db findMaster $::split_cell] $name]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    lappend ::new_insts $buffer
    [$buffer findITerm A] connect $best
    set output [odb::dbNet_create $::block "${name}_net"]
    [$buffer findITerm X] connect $output
    dict set ::touched_nets [$best getName] $best
    attach $moved $output
    puts "rev2: [$best getName] is full, $name takes $what and [[$moved getInst] getName]"
    return $output
}

proc attach {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# ----------------------------------------------------------------------------
# Cells as they stand at the start
# ----------------------------------------------------------------------------

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------

set db [ord::get_db]
set new_insts {}
set touched_nets [dict create]
set target_points [dict create]
set new_registers [dict create]
foreach target $cone_targets {
    lassign $target base full master kind
    if {$kind eq "changed"} {
        dict set target_points $base [inst_center [register $base]]
        continue
    }
    # Scan flops, as the flow swaps them in at the floorplan
    regsub {^sg13g2_df} $master sg13g2_sdf scan_master
    set anchor [register [dict get $anchors $base]]
    set inst [odb::dbInst_create $block [$db findMaster $scan_master] [db_name $full]]
    set location [$anchor getLocation]
    $inst setLocation [lindex $location 0] [lindex $location 1]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block [db_name $base]]
    [$inst findITerm Q] connect $output
    dict set registers $base $inst
    dict set new_registers $base $inst
    dict set target_points $base [inst_center $anchor]
    lappend new_insts $inst
    puts "rev2: new register [$inst getName] ($scan_master) at [$anchor getName]"
}

# ----------------------------------------------------------------------------
# Cone cells
# ----------------------------------------------------------------------------

# Each cone cell starts at the mean place of the registers it feeds, on a
# small square spiral so that legalization has little to move
set cone_nets [dict create]
set cell_points [dict create]
set spiral_index [dict create]
foreach entry $cone_cells {
    lassign $entry name master targets
    set x 0
    set y 0
    foreach target $targets {
        lassign [dict get $target_points $target] target_x target_y
        incr x $target_x
        incr y $target_y
    }
    set x [expr {$x / [llength $targets]}]
    set y [expr {$y / [llength $targets]}]
    set key "$x,$y"
    set index [expr {[dict exists $spiral_index $key] ? [dict get $spiral_index $key] : 0}]
    dict set spiral_index $key [expr {$index + 1}]
    set step [expr {round(4.0 * $dbu)}]
    set x [expr {$x + $step * (($index % 7) - 3)}]
    set y [expr {$y + round(3.78 * $dbu) * (($index / 7) % 7 - 3)}]
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
    dict set cell_points $name [list $x $y]
}

proc cone_net {name} {
    if {![dict exists $::cone_nets $name]} {
        dict set ::cone_nets $name [odb::dbNet_create $::block $name]
    }
    return [dict get $::cone_nets $name]
}

# A source by reference: a cone net, a port or register output with its
# buffer tree, or the clock or reset net of a register of the same domain
proc source_net {reference point what} {
    set kind [lindex $reference 0]
    switch -- $kind {
        net {
            return [cone_net [lindex $reference 1]]
        }
        port {
            set bterm [$::block findBTerm [db_name [lindex $reference 1]]]
            return [nearest_net [tree_nets [$bterm getNet]] $point $what]
        }
        tree {
            set name [lindex $reference 1]
            set pin [lindex $reference 2]
            if {[dict exists $::registers $name]} {
                set inst [dict get $::registers $name]
            } else {
                set inst [$::block findInst [db_name $name]]
            }
            if {$inst eq "NULL"} {
                error "rev2: source $name of $what is not in the database"
            }
            return [nearest_net [tree_nets [[$inst findITerm $pin] getNet]] $point $what]
        }
        like {
            set pin [lindex $what end]
            set candidates {}
            foreach peer [lrange $reference 1 end] {
                if {[dict exists $::registers $peer] && ![dict exists $::new_registers $peer]} {
                    set net [[[dict get $::registers $peer] findITerm $pin] getNet]
                    if {$net ne "NULL"} {
                        lappend candidates $net
                    }
                }
            }
            return [nearest_net [lsort -unique $candidates] $point $what]
        }
    }
    error "rev2: unknown source $reference"
}

# Outputs first, so that every cone net has its driver before its loads
set old_data_nets {}
foreach pass {output input} {
    foreach entry $cone_pins {
        lassign $entry owner_kind owner pin
        set reference [lrange $entry 3 end]
        if {$owner_kind eq "cell"} {
            set inst [$block findInst $owner]
            set point [dict get $cell_points $owner]
        } else {
            set inst [register $owner]
            set point [inst_center $inst]
        }
        set iterm [$inst findITerm $pin]
        set is_output [$iterm isOutputSignal]
        if {($pass eq "output") != $is_output} {
            continue
        }
        set net [source_net $reference $point [list $owner $pin]]
        if {$owner_kind eq "register" && ![dict exists $new_registers $owner]} {
            lappend old_data_nets [$iterm getNet]
        }
        attach $iterm $net
    }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_root [[$block findBTerm scan_en] getNet]
dict for {base inst} $new_registers {
    set anchor [register [dict get $anchors $base]]
    set point [inst_center $inst]
    attach [$inst findITerm SCE] [nearest_net [tree_nets $scan_root] $point "$base SCE"]
    set scan_input [[$anchor findITerm SCD] getNet]
    attach [$inst findITerm SCD] $scan_input
    attach [$anchor findITerm SCD] [[$inst findITerm Q] getNet]
    puts "rev2: $base enters the scan chain ahead of [$anchor getName]"
}

# ----------------------------------------------------------------------------
# Fanout of the new nets
# ----------------------------------------------------------------------------

# The cones are copied through the synthesis buffers, so a copied gate can
# take every load that a buffer shared out. Such a net is split into
# groups of at most 7 loads, in order across the die, each behind a buffer
# at the group's middle.
foreach inst $new_insts {
    foreach output [$inst getITerms] {
        set net [$output getNet]
        if {![$output isOutputSignal] || $net eq "NULL" || [net_loads $net] <= $max_loads} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [list [lindex [iterm_point $iterm] 0] $iterm]
            }
        }
        set loads [lsort -integer -index 0 $loads]
        set group_count [expr {int(ceil([llength $loads] / double($max_loads - 1)))}]
        set group_size [expr {int(ceil([llength $loads] / double($group_count)))}]
        for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
            set group [lrange $loads $first [expr {$first + $group_size - 1}]]
            set x 0
            set y 0
            foreach item $group {
                lassign [iterm_point [lindex $item 1]] load_x load_y
                incr x $load_x
                incr y $load_y
            }
            set name "rev2_fanout_[incr fanout_buffers]"
            set buffer [odb::dbInst_create $block [$db findMaster $split_cell] $name]
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            lappend new_insts $buffer
            [$buffer findITerm A] connect $net
            set group_net [odb::dbNet_create $block "${name}_net"]
            [$buffer findITerm X] connect $group_net
            foreach item $group {
                attach [lindex $item 1] $group_net
            }
        }
        puts "rev2: [$net getName] had [llength $loads] loads, now $group_count buffers"
    }
}

# ----------------------------------------------------------------------------
# Repeaters on long nets
# ----------------------------------------------------------------------------

# Loads beyond near_distance of a new driver are moved behind a chain of
# repeaters along the L from the driver to their mean place, first across
# and then up or down.
set repeaters 0
foreach inst $new_insts {
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        lassign [inst_center $inst] driver_x driver_y
        set far {}
        set far_x 0
        set far_y 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [iterm_point $iterm] x y
            if {[um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $near_distance} {
                lappend far $iterm
                incr far_x $x
                incr far_y $y
            }
        }
        if {$far eq {}} {
            continue
        }
        set far_x [expr {$far_x / [llength $far]}]
        set far_y [expr {$far_y / [llength $far]}]
        set length [um [expr {abs($far_x - $driver_x) + abs($far_y - $driver_y)}]]
        set count [expr {max(1, int($length / $repeater_span))}]
        set previous $net
        for {set index 1} {$index <= $count} {incr index} {
            # Distance along the L from the driver
            set along [expr {$length * $index / ($count + 1.0) * $dbu}]
            set across [expr {abs($far_x - $driver_x)}]
            if {$along <= $across} {
                set x [expr {$driver_x + ($far_x > $driver_x ? 1 : -1) * $along}]
                set y $driver_y
            } else {
                set x $far_x
                set y [expr {$driver_y + ($far_y > $driver_y ? 1 : -1) * ($along - $across)}]
            }
            set name "rev2_repeater_${repeaters}"
            set repeater [odb::dbInst_create $block [$db findMaster $repeater_cell] $name]
            $repeater setLocation [expr {round($x)}] [expr {round($y)}]
            $repeater setPlacementStatus PLACED
            lappend new_insts $repeater
            [$repeater findITerm A] connect $previous
            set previous [odb::dbNet_create $block "${name}_net"]
            [$repeater findITerm X] connect $previous
            incr repeaters
        }
        foreach iterm $far {
            attach $iterm $previous
        }
        puts [format "rev2: %s drives %d far loads over %.0f um through %d repeaters" \
            [$net getName] [llength $far] $length $count]
    }
}

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

# The old data cones of the changed registers lost their loads. A gate is
# removed when none of its outputs has a load, and its inputs are looked
# at again, until nothing changes.
set removed {}
set pending {}
foreach net $old_data_nets {
    lappend pending [$net getName]
}
while {$pending ne {}} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [net_loads $net] > 0} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        dict unset touched_nets [$net getName]
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {df|dl[hl]|lgcp|tie|antenna} $master]} {
        continue
    }
    set live 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0} {
            set live 1
        }
    }
    if {$live} {
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend inputs [$pin_net getName]
            dict set touched_nets [$pin_net getName] $pin_net
        }
    }
    lappend removed "[$inst getName] $master"
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach output $outputs {
        if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            dict unset touched_nets [$output getName]
            odb::dbNet_destroy $output
        }
    }
    lappend pending {*}$inputs
}
set handle [open $reports_dir/rev2_removed.txt w]
puts $handle [join $removed \n]
close $handle
puts "rev2: [llength $removed] dead gates removed"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Only the new cells may move
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
            incr moved
        }
    }
}
if {$moved > 0} {
    error "rev2: $moved start cells moved or changed in legalization"
}

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched_nets [$net getName] $net
        }
    }
}
dict for {base inst} $new_registers {
    set anchor [register [dict get $anchors $base]]
    dict set touched_nets [[[$anchor findITerm SCD] getNet] getName] [[$anchor findITerm SCD] getNet]
}
set destroyed 0
dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
set new_cells [llength $new_insts]
puts "rev2: $new_cells cells new, [llength $removed] removed, [dict size $touched_nets] nets touched, $destroyed wires removed"

global_route -end_incremental -congestion_report_file $reports_dir/rev2_congestion.rpt

# The cells and wires are judged here, before the detailed route
estimate_parasitics -global_routing
write_corner_figures global_route $figures
# Estimates cover every net here, so the design's own figures read worse
# than the extracted ones. The new paths are read by name.
proc sta_pattern {name} {
    return [string map {\\[ ?? \\] ??} $name]
}
set new_ends {}
foreach target $cone_targets {
    lappend new_ends "[sta_pattern [[register [lindex $target 0]] getName]]/D"
}
report_checks -to [get_pins $new_ends] -path_delay min_max -group_path_count 8 \
    -fields {slew cap fanout} > $reports_dir/rev2_new_paths_global_route.rpt
set crossing_end [get_pins "[sta_pattern [[register u_regs.clipped_q] getName]]/D"]
report_checks -to $crossing_end -path_delay min_max -format full_clock_expanded \
    -fields {slew cap fanout} > $reports_dir/rev2_crossing_global_route.rpt
report_checks -path_delay min_max -group_path_count 5 > $reports_dir/rev2_worst_global_route.rpt
if {[info exists ::env(REV2_STOP)] && $::env(REV2_STOP) eq "global_route"} {
    write_db $flow_dir/rev2_global_route.odb
    exit 0
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set diode_cell sg13g2_antennanp
set drc_report $reports_dir/rev2_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

set antenna_rounds 0
set antenna_nets [check_antennas -report_file $reports_dir/rev2_antenna.rpt]
while {$antenna_nets > 0 && $antenna_rounds < 4} {
    incr antenna_rounds
    repair_antennas $diode_cell -ratio_margin 20
    check_placement
    global_connect
    detailed_route -output_drc $drc_report -verbose 1
    set antenna_nets [check_antennas -report_file $reports_dir/rev2_antenna.rpt]
}

# Fill goes back into the sites that the new cells and diodes left free
filler_placement -prefix REV2_FILL_ $fill_cells
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_db      $flow_dir/final.odb
write_def     $flow_dir/final.def
write_verilog -remove_cells $fill_cells $flow_dir/final.v

set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_gds [list $pdk_ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                   $pdk_ref/sg13g2_sram/gds/$sram_name.gds]
file mkdir $flow_dir/logs
exec klayout -zz \
    -rd tech=$platform_dir/sg13g2.lyt \
    -rd layer_map=$platform_dir/sg13g2.map \
    -rd lefs=[join [list $tech_lef $cell_lef $sram_lef]] \
    -rd def_file=$flow_dir/final.def \
    -rd gds_files=[join $cell_gds] \
    -rd top=$design_name \
    -rd out=$flow_dir/final.gds \
    -r [file join [file dirname [info script]] .. flow stream_gds.py] > $flow_dir/logs/stream_gds.log 2>@1

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_corners $flow_dir/final
write_corner_figures final $figures
write_stage_summary rev2 $reports_dir/rev2_summary.txt
report_checks -to $crossing_end -path_delay min_max -format full_clock_expanded \
    -fields {slew cap fanout} > $reports_dir/rev2_crossing.rpt

set handle [open $figures a]
puts $handle [format "%-24s %d" cells_new $new_cells]
puts $handle [format "%-24s %d" repeaters $repeaters]
puts $handle [format "%-24s %d" split_buffers $splits]
puts $handle [format "%-24s %d" fanout_buffers $fanout_buffers]
puts $handle [format "%-24s %d" cells_removed [llength $removed]]
puts $handle [format "%-24s %d" nets_touched [dict size $touched_nets]]
puts $handle [format "%-24s %d" route_markers [count_route_markers $drc_report]]
puts $handle [format "%-24s %d" antenna_rounds $antenna_rounds]
puts $handle [format "%-24s %d" antenna_nets $antenna_nets]
close $handle
