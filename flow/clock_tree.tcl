# ============================================================================
# clock_tree.tcl : clock trees, latency balancing and repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set hold_margin 0.05

# Slew and load margins, in percent of the Liberty limits. The flow holds
# the slow and fast corners, while sign-off also judges typical, where the
# SRAM inputs allow 0.476 ns against 0.595 ns at slow. Routing also adds
# about a third to the load that placement estimates.
set slew_margin 20
set cap_margin  25

# ----------------------------------------------------------------------------
# Hold repair of one mode and corner
# ----------------------------------------------------------------------------

# The flow session holds both corners, and a divided clock's latency then
# mixes them, so some hold misses only show with one corner loaded. The
# main run below starts this session once for each mode and corner.
if {[info exists ::env(HOLD_MODE)]} {
    set mode $::env(HOLD_MODE)
    load_database $flow_dir/clock_tree.odb
    set ::clock_tree_built 1
    read_sdc constraints/dmt_ec_$mode.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    repair_timing -hold -hold_margin $hold_margin
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $reports_dir/clock_tree_electrical_${mode}_$flow_corners.txt

    if {$mode eq "func" && $flow_corners eq "slow"} {
        write_stage_summary clock_tree $reports_dir/clock_tree_summary.txt
    }
    write_db $flow_dir/clock_tree.odb
    exit
}

load_database $flow_dir/place.odb
read_flow_constraints

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Leaves of 8 registers within 60 um keep their pin slew under 150 ps at
# typical with sg13g2_buf_4, which takes half the power of sg13g2_buf_8.
# The trunks keep sg13g2_buf_8 and sg13g2_buf_16: with sg13g2_buf_4 and
# sg13g2_buf_8 there, the engine's gated tree ended 0.5 ns later and its
# last register at 3.08 ns.
set clock_buffer    sg13g2_buf_16
set tree_buffers    {sg13g2_buf_8 sg13g2_buf_16}
set tree_root       sg13g2_buf_16
set trunk_buffer    sg13g2_buf_8
set trunk_spacing   450
set padding_buffer  sg13g2_buf_2
set sink_buffer     sg13g2_buf_4
set cluster_size    8
set cluster_spread  60
set buffer_distance 300
set gate_fanout     6

# ----------------------------------------------------------------------------
# Shared steps
# ----------------------------------------------------------------------------

proc pin_of {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc location_of {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
         [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# insert_buffer places a new buffer near its loads, so roots and trunks are
# moved to where they belong and legalized later.
proc move_driver {net_name prefix location} {
    set inst [[[$::block findNet $net_name] getFirstOutput] getInst]
    if {![string match ${prefix}* [$inst getName]]} {
        error "$net_name is driven by [$inst getName], not by the new $prefix"
    }
    lassign $location x y
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

# Trunk buffers from the pins' driver towards target, spaced evenly at
# about trunk_spacing. The last buffer sits at the target when at_target
# is 0, and one step short of it otherwise.
proc build_trunk {iterms target name at_target} {
    set net [[lindex $iterms 0] getNet]
    lassign [location_of [$net getFirstOutput]] root_x root_y
    lassign $target target_x target_y
    set length [expr {abs($target_x - $root_x) + abs($target_y - $root_y)}]
    set steps [expr {max(1, int(ceil($length / $::trunk_spacing)) - $at_target)}]
    set divisor [expr {$steps + $at_target}]
    for {set stage 0} {$stage < $steps} {incr stage} {
        set fraction [expr {($stage + 1.0) / $divisor}]
        set pins [lmap iterm $iterms {pin_of $iterm}]
        insert_buffer -net [[[lindex $iterms 0] getNet] getName] -load_pins $pins \
            -buffer_cell $::trunk_buffer -buffer_name ${name}_$stage -net_name ${name}_net_$stage
        move_driver [[[lindex $iterms 0] getNet] getName] ${name}_$stage \
            [list [expr {$root_x + $fraction * ($target_x - $root_x)}] \
                  [expr {$root_y + $fraction * ($target_y - $root_y)}]]
    }
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc is_tree_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

# Sinks below a net, through the tree buffers only. Clock gates end a
# subtree, because each gated net is balanced as its own group. The tree
# builder's dummy loads have no output net.
proc tree_sinks {net} {
    set sinks {}
    if {$net eq "NULL"} {
        return $sinks
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_tree_buffer $inst]} {
            lappend sinks {*}[tree_sinks [output_net $inst]]
        } elseif {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Slow corner rise arrival from the clk_core pin, in ns
proc arrival {iterm} {
    get_property [pin_of $iterm] arrival_max_rise
}

proc statistics {values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list $low $high $mean
}

# ----------------------------------------------------------------------------
# Clock port buffer
# ----------------------------------------------------------------------------

# The port net drove both dividers and the root delay cell, and sign-off
# allows a clock port to drive one register at most. One strong buffer
# beside the pin takes every load, so the dividers stay one buffer from
# the pin and ahead of every tree. insert_buffer crashes without a buffer
# and net name, and it refuses a do-not-touch load, so the root delay
# cell is released for the insertion only.
set port [$block findBTerm clk_core]
set port_loads {}
foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend port_loads $iterm
    }
}
unset_dont_touch [get_cells $core_delay_cell]
insert_buffer -net [[$port getNet] getName] -load_pins [lmap iterm $port_loads {pin_of $iterm}] \
    -buffer_cell $clock_buffer -buffer_name clk_core_port_buffer -net_name clk_core_port_tree
set_dont_touch [get_cells $core_delay_cell]
set pin_box  [$port getBBox]
set core_box [$block getCoreArea]
move_driver [[[lindex $port_loads 0] getNet] getName] clk_core_port_buffer \
    [list [expr {max([$core_box xMin], min([$core_box xMax], [$pin_box xCenter])) / double($dbu)}] \
          [expr {max([$core_box yMin], min([$core_box yMax], [$pin_box yCenter])) / double($dbu)}]]

# ----------------------------------------------------------------------------
# Roots and sinks kept out of the tree builder
# ----------------------------------------------------------------------------

set core_root_net [[[$block findInst $core_delay_cell] findITerm X] getNet]
set half_root_net [[[$block findInst $half_mux_cell] findITerm X] getNet]
set qtr_root_net  [[[$block findInst $qtr_mux_cell] findITerm X] getNet]

set gates {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "sg13g2_slgcp_1"} {
        lappend gates $inst
    } elseif {[$master isBlock]} {
        lappend macros $inst
    }
}

# The tree builder clusters clock gates with the flops, which puts each
# gated subtree a whole tree deep. Gates are taken off and later hang on
# the root net through a buffer of their own.
set gate_parent [dict create]
foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    dict set gate_parent $gate [$clock_pin getNet]
    $clock_pin disconnect
}

# The tree builder gives macros a shallow tree of their own. Each SRAM is
# taken off and later joins the leaf level of its read registers.
foreach macro $macros {
    [$macro findITerm A_CLK] disconnect
}

# The clock mux test inputs are kept out of the tree builder and later get
# a delay cell of their own.
set mux_inputs {}
foreach iterm [$core_root_net getITerms] {
    if {[$iterm isInputSignal] && [string match *_mux [[$iterm getInst] getName]]} {
        lappend mux_inputs $iterm
    }
}
foreach mux_input $mux_inputs {
    $mux_input disconnect
}

# The clock unit's registers sit at the clk_core pin, beside the roots,
# but the tree builder hung them at the end of its trunk, 0.5 ns after the
# mean. They are taken off and later get a branch of their own from the
# root buffer, padded to the common target like a group.
set pin_reach 150.0
set port_box [$port getBBox]
set pin_location [list [expr {[$port_box xCenter] / double($dbu)}] [expr {[$port_box yCenter] / double($dbu)}]]
set pinned_sinks [dict create]
foreach {domain root_net} [list core $core_root_net half $half_root_net qtr $qtr_root_net] {
    foreach iterm [$root_net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [$inst findITerm CLK] ne $iterm || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [location_of $iterm] x y
        if {abs($x - [lindex $pin_location 0]) + abs($y - [lindex $pin_location 1]) <= $pin_reach} {
            dict lappend pinned_sinks $domain $iterm
            $iterm disconnect
        }
    }
}
dict for {domain sinks} $pinned_sinks {
    puts "sinks at the clk_core pin, $domain: [llength $sinks]"
}

set gated_nets {}
set gate_of [dict create]
foreach gate $gates {
    lappend gated_nets [[[$gate findITerm GCLK] getNet] getName]
    dict set gate_of [lindex $gated_nets end] $gate
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The tree builder moves a root driver to the centre of its tree, which
# left the clock muxes 500 um from the dividers. The roots are held still.
set root_cells [lmap name [list $core_delay_cell $half_mux_cell $qtr_mux_cell] {$block findInst $name}]
foreach cell $root_cells {
    $cell setPlacementStatus FIRM
}

# IHP Liberty limits fanout to 8, clock nets included
clock_tree_synthesis \
    -clk_nets [concat [list [$core_root_net getName] [$half_root_net getName] \
        [$qtr_root_net getName]] $gated_nets] \
    -buf_list $tree_buffers \
    -root_buf $tree_root \
    -sink_clustering_enable \
    -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_spread \
    -sink_clustering_buffer $sink_buffer \
    -distance_between_buffers $buffer_distance \
    -dont_use_dummy_load \
    -apply_ndr none
foreach cell $root_cells {
    $cell setPlacementStatus PLACED
}

# The tree builder puts a gated subtree's root buffer at the centre of its
# registers, and the gate, sg13g2_slgcp_1, the kit's only gate cell,
# drives that buffer alone. In the first build of r20 the tone intake's
# registers lay in two bands on either side of a history store, its root
# buffer went 314 um from the gate, past the store, and once routed the
# gate's output net took 1.2 ns with 1.5 ns of slew, so that subtree came
# 1.3 ns after the rest of clk_core. A root buffer further than gate_reach
# from its gate moves beside the gate, and the strong buffer drives the
# long nets to its subtree, as the tree builder happened to place it in
# r19.
set gate_reach 50.0
foreach gate $gates {
    set gate_output [$gate findITerm GCLK]
    set loads {}
    foreach iterm [[$gate_output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || ![is_tree_buffer [[lindex $loads 0] getInst]]} {
        continue
    }
    set root [[lindex $loads 0] getInst]
    lassign [location_of $gate_output] gate_x gate_y
    lassign [location_of [lindex $loads 0]] root_x root_y
    set distance [expr {abs($gate_x - $root_x) + abs($gate_y - $root_y)}]
    if {$distance > $gate_reach} {
        $root setLocation [expr {round($gate_x * $dbu)}] [expr {round($gate_y * $dbu)}]
        $root setPlacementStatus PLACED
        puts [format "gated root %s moved beside %s, %.1f um" [$root getName] [$gate getName] $distance]
    }
}

# The tree builder gave each store's small gated tree a single root buffer
# for all its leaves, 17 to 33 of them, over the Liberty fanout of 8 that
# sign-off also holds clock nets to (r14). A tree net with more than 8
# loads is split by position into parts of at most split_fanout, each
# behind a buffer at the part's centre. The one spare load is left for an
# SRAM's leaf buffer.
set split_fanout 7
set split_count 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    set ordered [lsort -real -index 1 [lmap iterm $loads {list $iterm [lindex [location_of $iterm] 0]}]]
    set parts [expr {int(ceil([llength $ordered] / double($split_fanout)))}]
    set part_size [expr {int(ceil([llength $ordered] / double($parts)))}]
    for {set part 0} {$part < $parts} {incr part} {
        set members [lmap entry [lrange $ordered [expr {$part * $part_size}] [expr {($part + 1) * $part_size - 1}]] {lindex $entry 0}]
        set xs {}
        set ys {}
        foreach iterm $members {
            lassign [location_of $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        set name clock_split_$split_count
        insert_buffer -net [$net getName] -load_pins [lmap iterm $members {pin_of $iterm}] \
            -buffer_cell $trunk_buffer -buffer_name $name -net_name $name
        move_driver [[[lindex $members 0] getNet] getName] $name \
            [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        incr split_count
    }
}
puts "tree nets split for fanout: $split_count buffers"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Root buffers
# ----------------------------------------------------------------------------

# The root delay cell and the clock muxes are weak drivers. Each root gets
# a strong buffer right at its output, so that none of them drives the
# wire to the tree. The tree builder skips a net that a buffer already
# drives, so these come after it.
set tree_nets {}
foreach {name driver_name} [list core $core_delay_cell half $half_mux_cell qtr $qtr_mux_cell] {
    set net [[[$block findInst $driver_name] findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match *_mux [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    set driver [$net getFirstOutput]
    insert_buffer -net [$net getName] -load_pins [lmap iterm $loads {pin_of $iterm}] \
        -buffer_cell $clock_buffer -buffer_name ${name}_clock_root -net_name ${name}_clock_tree
    dict set tree_nets $name [[[lindex $loads 0] getNet] getName]
    move_driver [dict get $tree_nets $name] ${name}_clock_root [location_of $driver]
}

# ----------------------------------------------------------------------------
# Test clock feed
# ----------------------------------------------------------------------------

# On the root delay output, loaded by the clk_core root buffer, the mux test
# inputs took the clock 0.14 ns after the divider outputs and with a slower
# edge, so that in shift mode clk_half and clk_qtr started 0.26 ns later
# than in func mode and the latest clk_half register reached 3.07 ns (r20).
# The test inputs get a root delay cell of their own on the port buffer's
# net, beside the muxes, which drives only them and stands in for the
# divider clock-to-output as the root delay does.
set test_feed_cell sg13g2_dlygate4sd1_1
set port_tree_net [[lindex $port_loads 0] getNet]
set xs {}
set ys {}
foreach mux_input $mux_inputs {
    $mux_input connect $port_tree_net
    lassign [location_of $mux_input] x y
    lappend xs $x
    lappend ys $y
}
insert_buffer -net [$port_tree_net getName] -load_pins [lmap iterm $mux_inputs {pin_of $iterm}] \
    -buffer_cell $test_feed_cell -buffer_name test_clock_feed -net_name test_clock_feed
move_driver [[[lindex $mux_inputs 0] getNet] getName] test_clock_feed \
    [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]

# ----------------------------------------------------------------------------
# Branches for the sinks at the pin
# ----------------------------------------------------------------------------

# One branch buffer per domain, and a leaf buffer for each 8 sinks. The
# branch hangs on the root cell's output, ahead of the root buffer, so that
# padding the domain's tree leaves it alone.
set pinned_nets {}
set root_cell_of [dict create core $core_delay_cell half $half_mux_cell qtr $qtr_mux_cell]
dict for {domain sinks} $pinned_sinks {
    set tree_net [[[$block findInst [dict get $root_cell_of $domain]] findITerm X] getNet]
    foreach iterm $sinks {
        $iterm connect $tree_net
    }
    insert_buffer -net [$tree_net getName] -load_pins [lmap iterm $sinks {pin_of $iterm}] \
        -buffer_cell $trunk_buffer -buffer_name ${domain}_pin_branch -net_name ${domain}_pin_branch
    set branch_net [[lindex $sinks 0] getNet]
    move_driver [$branch_net getName] ${domain}_pin_branch $pin_location
    for {set first 0} {$first < [llength $sinks]} {incr first $cluster_size} {
        set cluster [lrange $sinks $first [expr {$first + $cluster_size - 1}]]
        set name ${domain}_pin_leaf_[expr {$first / $cluster_size}]
        insert_buffer -net [$branch_net getName] -load_pins [lmap iterm $cluster {pin_of $iterm}] \
            -buffer_cell $trunk_buffer -buffer_name $name -net_name $name
        move_driver [[[lindex $cluster 0] getNet] getName] $name [location_of [lindex $cluster 0]]
    }
    lappend pinned_nets [$branch_net getName]
}

# ----------------------------------------------------------------------------
# Clock gates on the root nets
# ----------------------------------------------------------------------------

# A root net drives its tree and at most 7 gates or feeders, within the
# Liberty fanout of 8. The store and counter gates brought the clk_core
# root to 16 gates. The gates with the most registers stay on the root,
# and the rest are split by position along the die, at most gate_fanout to
# a feeder buffer beside the root buffer. A feeder adds one stage, which
# the small store groups can take and the engine's tree cannot. A gate's
# own trunk starts at its root or feeder.
set roots_of_gates [dict create]
dict for {gate parent} $gate_parent {
    if {[$parent getName] eq [$half_root_net getName]} {
        set root half
    } elseif {[$parent getName] eq [$qtr_root_net getName]} {
        set root qtr
    } else {
        set root core
    }
    dict lappend roots_of_gates $root $gate
}
dict for {root root_gates} $roots_of_gates {
    set root_net [$block findNet [dict get $tree_nets $root]]
    foreach gate $root_gates {
        [$gate findITerm CLK] connect $root_net
    }
    if {[llength $root_gates] <= 7} {
        continue
    }
    set parts 1
    while {[llength $root_gates] - (7 - $parts) > $parts * $gate_fanout} {
        incr parts
    }
    set by_size [lsort -command {apply {{a b} {
        expr {[llength [tree_sinks [output_net $b]]] - [llength [tree_sinks [output_net $a]]]}
    }}} $root_gates]
    set fed [lrange $by_size [expr {7 - $parts}] end]
    set ordered [lsort -command {apply {{a b} {
        expr {[lindex [location_of [$a findITerm CLK]] 0] < [lindex [location_of [$b findITerm CLK]] 0] ? -1 : 1}
    }}} $fed]
    set part_size [expr {int(ceil([llength $ordered] / double($parts)))}]
    set root_location [location_of [$root_net getFirstOutput]]
    for {set part 0} {$part < $parts} {incr part} {
        set members [lrange $ordered [expr {$part * $part_size}] [expr {($part + 1) * $part_size - 1}]]
        set name ${root}_gate_feeder_$part
        insert_buffer -net [$root_net getName] -load_pins [lmap gate $members {pin_of [$gate findITerm CLK]}] \
            -buffer_cell $clock_buffer -buffer_name $name -net_name $name
        move_driver [[[[lindex $members 0] findITerm CLK] getNet] getName] $name $root_location
        puts "$name: [llength $members] gates"
    }
}

# ----------------------------------------------------------------------------
# SRAM clocks on the leaf level
# ----------------------------------------------------------------------------

# A_DOUT comes 5.22 ns after A_CLK, so the read register must share the
# macro's leaf. The macro gets a buffer beside its pin, driven from the net
# that drives the leaf of most of its read registers.
foreach macro $macros {
    set count [dict create]
    set read_data [get_pins [$macro getName]/A_DOUT*]
    foreach endpoint [get_fanout -from $read_data -endpoints_only -flat] {
        if {[get_property $endpoint is_port]} {
            continue
        }
        set clock_pin [[sta::sta_to_db_inst [get_cells -of_objects $endpoint]] findITerm CLK]
        if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
            dict incr count [[$clock_pin getNet] getName]
        }
    }
    if {[dict size $count] == 0} {
        error "[$macro getName]: no read register found on A_DOUT"
    }
    set leaf_net [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
    set leaf_buffer [[[$block findNet $leaf_net] getFirstOutput] getInst]
    [$macro findITerm A_CLK] connect [[$leaf_buffer findITerm A] getNet]
}

# Each gate gets trunk buffers spaced evenly on the way from the root
# buffer, about one per trunk_spacing. One buffer beside the root drove up
# to 900 um of wire and left 530 ps of slew on the gate's clock pin at the
# typical corner. Each SRAM gets one buffer beside its clock pin.
estimate_parasitics -placement
foreach inst [concat $gates $macros] {
    set clock_pin [expr {[[$inst getMaster] isBlock] ? [$inst findITerm A_CLK] : [$inst findITerm CLK]}]
    set name [string map {. _} [$inst getName]]_clock
    if {[[$inst getMaster] isBlock]} {
        insert_buffer -net [[$clock_pin getNet] getName] -load_pins [pin_of $clock_pin] \
            -buffer_cell $trunk_buffer -buffer_name ${name}_leaf -net_name $name
        move_driver [[$clock_pin getNet] getName] ${name}_leaf [location_of $clock_pin]
        continue
    }
    build_trunk [list $clock_pin] [location_of $clock_pin] ${name}_trunk 1
}

# ----------------------------------------------------------------------------
# Far leaf sinks
# ----------------------------------------------------------------------------

# The clk_half tree has few sinks spread over the AXI and west ports, and
# some of its leaf buffers sit up to 1,050 um from their registers, which
# gave 480 ps of clock pin slew at the typical corner. Sinks beyond
# leaf_reach of their leaf buffer are grouped by distance and each group
# gets a trunk of its own. The trunk ends at the group's centre: in r06 a
# trunk that stopped one step short left 350 um of wire after its last
# buffer, and 173 ps of pin slew at typical (u_lms.c_x_i_q[7]).
set leaf_reach 300
set leaf_count 0

# The tree builder's buffer names end in the name of the net that the tree
# serves
proc tree_of {name} {
    if {[regexp {^clkbuf_(?:leaf_)?(?:\d+_)+(?:_f_)?(.+)$} $name -> tree]} {
        return $tree
    }
    return ""
}

# Inner buffers of one tree, which drive only tree buffers and have room
# for one more load
proc branch_buffers {tree} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![string match clkbuf* [$inst getName]] || [tree_of [$inst getName]] ne $tree} {
            continue
        }
        set net [output_net $inst]
        if {$net eq "NULL"} {
            continue
        }
        set loads 0
        set inner 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
                if {![is_tree_buffer [$iterm getInst]]} {
                    set inner 0
                }
            }
        }
        if {$inner && $loads < 7} {
            lappend found $inst
        }
    }
    return $found
}

foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
        continue
    }
    lassign [location_of $driver] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [output_net $inst] eq "NULL" || [is_tree_buffer $inst]} {
            continue
        }
        lassign [location_of $iterm] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach} {
            lappend far $iterm
        }
    }
    # A leaf buffer that also drives a trunk to far sinks keeps sg13g2_buf_8
    if {[llength $far] > 0 && [[[$driver getInst] getMaster] getName] eq $sink_buffer} {
        [$driver getInst] swapMaster [[ord::get_db] findMaster $trunk_buffer]
    }
    while {[llength $far] > 0} {
        lassign [location_of [lindex $far 0]] first_x first_y
        set group {}
        set rest {}
        foreach iterm $far {
            lassign [location_of $iterm] x y
            if {abs($x - $first_x) + abs($y - $first_y) <= 2 * $cluster_spread} {
                lappend group $iterm
            } else {
                lappend rest $iterm
            }
        }
        set far $rest
        set xs {}
        set ys {}
        foreach iterm $group {
            lassign [location_of $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                         [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        lassign $centre centre_x centre_y
        # In r14 the tree builder put four AXI registers on a leaf 1,050 um
        # away, and their trunk from it ended 0.58 ns after the clk_half
        # mean, over the port rule's 0.5 ns. A group therefore hangs on the
        # inner buffer of its tree that lies nearest to it, when that is
        # nearer than its leaf.
        set source_net $net
        set best [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
        foreach candidate [branch_buffers [tree_of [[$driver getInst] getName]]] {
            lassign [location_of [$candidate findITerm X]] x y
            set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
            if {$distance < $best} {
                set best $distance
                set source_net [output_net $candidate]
            }
        }
        if {$source_net ne $net} {
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $source_net
            }
            puts "far leaf group $leaf_count: [llength $group] sinks moved to [$source_net getName]"
        }
        build_trunk $group $centre leaf_trunk_$leaf_count 0
        incr leaf_count
    }
}
puts "far leaf groups: $leaf_count"

# Tree buffers left without loads
set dropped 0
while 1 {
    set idle {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} {
            continue
        }
        set net [output_net $inst]
        set loads 0
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
        }
        if {$loads == 0} {
            lappend idle $inst $net
        }
    }
    if {[llength $idle] == 0} {
        break
    }
    foreach {inst net} $idle {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr dropped
    }
}
puts "tree buffers left without loads and removed: $dropped"

# ----------------------------------------------------------------------------
# Latency balancing
# ----------------------------------------------------------------------------

# Groups are the ungated part of each domain and each gated subtree. A
# group's root is the set of loads on its root net that lead to it.
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement

proc group_loads {net_name} {
    set loads {}
    foreach iterm [[$::block findNet $net_name] getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && ![string match *_trunk* $name] && ![string match *_gate_feeder_* $name]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc group_statistics {net_name} {
    set values {}
    foreach iterm [group_loads $net_name] {
        foreach sink [tree_sinks_of $iterm] {
            lappend values [arrival $sink]
        }
    }
    statistics $values
}

proc tree_sinks_of {iterm} {
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst]} {
        return [tree_sinks [output_net $inst]]
    }
    return [list $iterm]
}

set groups [concat [dict values $tree_nets] $gated_nets $pinned_nets]
set report_lines {}

proc report_groups {title} {
    lappend ::report_lines "" $title "" [format "  %-44s %7s %7s %7s %7s" group min max mean spread]
    foreach group $::groups {
        lassign [group_statistics $group] low high mean
        lappend ::report_lines [format "  %-44s %7.3f %7.3f %7.3f %7.3f" $group $low $high $mean [expr {$high - $low}]]
        puts [lindex $::report_lines end]
    }
}

report_groups "Before balancing, slow corner, func mode (ns)"

# Each group is delayed as a whole, by a chain of small buffers between its
# root net and its subtree, until its earliest register reaches the middle
# of the window below the latest register of the block, or its latest
# register reaches that register. One chain costs a few buffers, where the
# leaf pass below costs one buffer for each leaf that it delays. With the
# mean of the clk_core tree as the target, the store gates left that tree
# 0.9 ns ahead of the engine's, and the leaf pass padded 1,200 leaves.
# Aimed at the bottom of the window, the store groups ended up to 0.2 ns
# below it, since each chain stops one step short of its deficit and is
# measured again after each pass.
set tolerance    0.05
set step_delay   0.12
set leaf_window  0.40
# Each pass is measured on legal positions. In r10 the padding chains were
# measured where insert_buffer stacked them, and legalization then spread
# the clock unit's branch from 2.52 to 2.77 ns.
detailed_placement
estimate_parasitics -placement
set ceiling 0.0
foreach group $groups {
    set ceiling [expr {max($ceiling, [lindex [group_statistics $group] 1])}]
}
set target [expr {$ceiling - $leaf_window / 2.0}]
puts [format "group balancing: latest register %.3f ns, earliest aimed at %.3f ns" $ceiling $target]
for {set pass 0} {$pass < 8} {incr pass} {
    set bounds {}
    foreach group $groups {
        dict set bounds $group [group_statistics $group]
    }
    set changed 0
    dict for {group statistics} $bounds {
        lassign $statistics low high
        set deficit [expr {min($target - $low, $ceiling - $high)}]
        if {$deficit <= $tolerance} {
            continue
        }
        set steps [expr {max(1, int(($deficit - $step_delay) / $step_delay))}]
        # A gated group is padded ahead of its gate, on the gate's trunk.
        # In r09 a padding buffer behind the tone intake's gate, in band W3,
        # was legalized 320 um away, and the group's far registers came out
        # 1 ns late.
        set pad_net $group
        if {[dict exists $gate_of $group]} {
            set pad_net [[[[dict get $gate_of $group] findITerm CLK] getNet] getName]
        }
        for {set step 0} {$step < $steps} {incr step} {
            set loads [group_loads $pad_net]
            set driver [[$block findNet $pad_net] getFirstOutput]
            set name [string map {. _} $group]_delay_${pass}_$step
            # Only a buffer that drives the previous padding buffer is
            # small. The first one drives the group's root loads, and in r08
            # a sg13g2_buf_2 there moved the clk_half tree by 0.75 ns for a
            # 0.19 ns deficit. Its latest register, at 3.24 ns, then set the
            # leaf floor and brought 3,018 leaf padding buffers.
            set buffer_cell $padding_buffer
            if {[llength $loads] != 1 || ![string match *_delay_* [[[lindex $loads 0] getInst] getName]]} {
                set buffer_cell $clock_buffer
            }
            insert_buffer -net $pad_net -load_pins [lmap iterm $loads {pin_of $iterm}] \
                -buffer_cell $buffer_cell \
                -buffer_name $name -net_name $name
            move_driver [[[lindex $loads 0] getNet] getName] $name [location_of $driver]
        }
        set changed 1
    }
    detailed_placement
    estimate_parasitics -placement
    if {!$changed} {
        break
    }
}

# Registers more than leaf_window ahead of the latest register of any tree
# get a buffer between their tree buffer and them. Group means left single
# leaves 0.7 ns apart across the trees. The tree builder also hangs
# registers on inner buffers, so the buffer goes on the pins, not ahead of
# the driver, which would delay its whole subtree. The window is kept
# below the 0.6 ns limit with room for routing, which spread the r06
# trees by up to 0.36 ns more than placement estimates showed.
# A leaf pad drives up to 8 registers of a leaf, which sg13g2_buf_2 took to
# 0.24 ns of pin slew at the slow corner
set leaf_pad_buffer sg13g2_buf_4

proc is_clock_sink {iterm} {
    set sink [$iterm getInst]
    expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A_CLK}
          && ([[$sink getMaster] isBlock] || [$sink findITerm Q] ne "NULL")
          && [llength [get_property [pin_of $iterm] clocks]] > 0}
}

# Tree buffers with the register and macro pins that they drive. The pin
# buffer also drives the dividers and the root delay cell, and is left out.
# The tree builder's dummy loads have no output net.
proc sink_groups {} {
    set found [dict create]
    foreach inst [$::block getInsts] {
        if {![is_tree_buffer $inst]} {
            continue
        }
        set net [output_net $inst]
        if {$net eq "NULL"} {
            continue
        }
        set sinks {}
        set tree 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_clock_sink $iterm]} {
                lappend sinks $iterm
            } elseif {![is_tree_buffer [$iterm getInst]] && [$iterm getInst] ni $::gates \
                    && [output_net [$iterm getInst]] ne "NULL"} {
                set tree 0
            }
        }
        if {$tree && [llength $sinks]} {
            dict set found $inst $sinks
        }
    }
    return $found
}

set latest 0.0
dict for {inst sinks} [sink_groups] {
    foreach iterm $sinks {
        set latest [expr {max($latest, [arrival $iterm])}]
    }
}
set floor [expr {$latest - $leaf_window}]
set leaf_pads 0
for {set pass 0} {$pass < 5} {incr pass} {
    set padded 0
    set candidates [sink_groups]
    set earliest_arrival 1e30
    set earliest_sink ""
    dict for {inst sinks} $candidates {
        foreach iterm $sinks {
            if {[arrival $iterm] < $earliest_arrival} {
                set earliest_arrival [arrival $iterm]
                set earliest_sink [[$iterm getInst] getName]
            }
        }
    }
    puts [format "leaf balancing pass %d: %d groups, earliest %.3f ns at %s" $pass [dict size $candidates] $earliest_arrival $earliest_sink]
    dict for {inst sinks} $candidates {
        set early {}
        foreach iterm $sinks {
            if {[arrival $iterm] < $floor - $step_delay / 2.0} {
                lappend early $iterm
            }
        }
        if {[llength $early] == 0} {
            continue
        }
        set name leaf_pad_${pass}_${leaf_pads}
        insert_buffer -net [[$inst findITerm X] getNet] -load_pins [lmap iterm $early {pin_of $iterm}] \
            -buffer_cell $leaf_pad_buffer -buffer_name $name -net_name $name
        move_driver [[[lindex $early 0] getNet] getName] $name [location_of [lindex $early 0]]
        incr leaf_pads
        incr padded
    }
    detailed_placement
    estimate_parasitics -placement
    puts [format "leaf balancing pass %d: %d groups below %.3f ns padded" $pass $padded $floor]
    lappend report_lines [format "  leaf pass %d: %d groups below %.3f ns padded (latest register %.3f ns)" \
        $pass $padded $floor $latest]
    if {$padded == 0} {
        break
    }
}

report_groups [format "After balancing to %.3f ns, slow corner, func mode (ns)" $target]

# Clock mux outputs in both modes
lappend report_lines "" "Clock mux outputs, slow corner (ns)" "" [format "  %-28s %7s %7s" mux func shift]
foreach mux [list $half_mux_cell $qtr_mux_cell] {
    set output [get_pins $mux/X]
    set func_arrival [get_property $output arrival_max_rise]
    set_case_analysis 1 [get_ports scan_mode]
    set shift_arrival [get_property $output arrival_max_rise]
    set_case_analysis 0 [get_ports scan_mode]
    lappend report_lines [format "  %-28s %7.3f %7.3f" $mux $func_arrival $shift_arrival]
    puts [lindex $report_lines end]
}
unset_case_analysis [get_ports scan_mode]

set handle [open $reports_dir/clock_tree_groups.txt w]
puts $handle [join $report_lines \n]
close $handle

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built trees
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
global_connect
detailed_placement
estimate_parasitics -placement

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Setup repair strings sg13g2_buf_1 rebuffer cells in series on side
# branches, up to 34 deep, and then misses on those branches. Every
# rebuffer that drives or is driven by another rebuffer is removed by name
# and setup is repaired again without buffering. remove_buffers with an
# empty list would strip every buffer, the clock trees too.
proc rebuffer_chains {} {
    set names [dict create]
    foreach inst [$::block getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        foreach iterm [[output_net $inst] getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [string match rebuffer* [$load getName]]} {
                dict set names [$inst getName] 1
                dict set names [$load getName] 1
            }
        }
    }
    dict keys $names
}

set chained [rebuffer_chains]
puts [format "rebuffer cells in series: %d" [llength $chained]]
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -skip_buffering -repair_tns 100
    puts [format "rebuffer cells in series after repair: %d" [llength [rebuffer_chains]]]
}

repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set handle [open $reports_dir/clock_tree_slack.txt w]
puts $handle [format "%-10s %-6s %10s %10s %10s %10s" clock corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach clock {clk_core clk_half clk_qtr} {
    foreach corner {slow fast} {
        set figures {}
        foreach delay {max min} {
            set worst 1e30
            set total 0.0
            foreach path_end [find_timing_paths -to [get_clocks $clock] -path_delay $delay \
                    -corner $corner -group_path_count 100000 -endpoint_path_count 1] {
                set slack [get_property $path_end slack]
                set worst [expr {min($worst, $slack)}]
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                }
            }
            lappend figures $worst $total
        }
        puts $handle [format "%-10s %-6s %10.3f %10.3f %10.3f %10.3f" $clock $corner {*}$figures]
    }
}
close $handle

report_cts -out_file $reports_dir/clock_tree_cts.txt
write_db $flow_dir/clock_tree.odb

# ----------------------------------------------------------------------------
# Hold one corner at a time, and checks
# ----------------------------------------------------------------------------

# Sessions of their own, which each rewrite the database. The last one,
# functional at the slow corner, writes the stage summary.
foreach {mode corner} {func fast shift fast shift slow func slow} {
    exec env HOLD_MODE=$mode FLOW_CORNER=$corner \
        openroad -no_init -exit [info script] > $flow_dir/logs/clock_tree_hold_${mode}_$corner.log 2>@1
}

# A missed limit is reported and the stage goes on, but a check that
# can't run stops it.
set checks_failed [catch {
    exec env CHECK_ODB=$flow_dir/clock_tree.odb CHECK_REPORT=$reports_dir/clock_tree_checks.txt CHECK_WORK=$flow_dir/clock_tree_checks openroad -no_init -no_splash -exit scripts/clock_tree_checks.tcl 2>@1
} checks_output checks_options]
puts $checks_output
if {$checks_failed} {
    set checks_code [dict get $checks_options -errorcode]
    if {[lindex $checks_code 0] ne "CHILDSTATUS" || [lindex $checks_code 2] != 1} {
        error "clock tree checks could not run"
    }
    puts "clock_tree: checks report misses, see $reports_dir/clock_tree_checks.txt"
}
