# ============================================================================
# power_breakdown.tcl : workload power by group and by unit
# ============================================================================

proc fail {message} {
    puts "power_breakdown: FAIL: $message"
    exit 1
}

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc input_file {name} {
    set path [required $name]
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$name names a missing or empty file: $path"
    }
    return $path
}

proc milliwatts {watts} {
    format %9.3f [expr {$watts * 1e3}]
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set odb_path      [input_file BREAKDOWN_ODB]
set activity_path [input_file BREAKDOWN_ACTIVITY]
set report_path   [required BREAKDOWN_REPORT]
set spef_path     ""
if {[info exists ::env(BREAKDOWN_SPEF)] && $::env(BREAKDOWN_SPEF) ne ""} {
    set spef_path [input_file BREAKDOWN_SPEF]
}
# Per-instance table with the group of each cell, when named
set instances_path ""
if {[info exists ::env(BREAKDOWN_INSTANCES)]} {
    set instances_path $::env(BREAKDOWN_INSTANCES)
}

set min_annotated 0.95

# Latency padding of the clock tree stage and of the ECO rounds
set padding_patterns {*_delay_* leaf_pad_* eco_clock_pad_*}

# Signal buffers by the name their tool gives them, first match wins
set buffer_origins {
    hold      {hold*}
    repair    {place* wire* split* rebuffer* fanout* load_slew*}
    ports     {input* output*}
    eco       {eco_*}
}

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

# flow/setup.tcl stops after the kit settings when no OpenROAD database is
# present, so a plain interpreter gives the typical Liberty files and the
# clock cells of u_clock_reset.
set kit [interp create]
$kit eval [list source flow/setup.tcl]
foreach name {typical_libs core_delay_cell half_mux_cell qtr_mux_cell} {
    set $name [$kit eval [list set $name]]
}
interp delete $kit

set_thread_count 4

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------

define_corners typical
foreach lib $typical_libs {
    read_liberty -corner typical $lib
}
read_db $odb_path

if {$spef_path ne ""} {
    set divider /
    set header [open $spef_path]
    while {[gets $header line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $header
    sta::set_path_divider $divider
    read_spef -corner typical $spef_path
    sta::set_path_divider /
    set parasitics_source $spef_path
}

read_sdc constraints/dmt_ec_func.sdc
set_propagated_clock [all_clocks]

# The fitted wire RC of flow/wire_rc.tcl covers only slow and fast. Its slow
# capacitance carries the sign-off factor 1.12 and the typical extraction
# none, so the slow lines are applied to the typical corner divided by it.
# Clock nets use the Metal4 values, as in the flow.
if {$spef_path eq ""} {
    set slow_cap_factor 1.12
    set rc_lines 0
    set handle [open flow/wire_rc.tcl]
    foreach line [split [read $handle] \n] {
        if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+-corner\s+slow\s+(.*)$} $line -> command options]} {
            continue
        }
        if {[regexp {^(.*-capacitance\s+)(\S+)(.*)$} $options -> head capacitance tail]} {
            set options "$head[expr {$capacitance / $slow_cap_factor}]$tail"
        }
        $command -corner typical {*}$options
        incr rc_lines
    }
    close $handle
    if {$rc_lines == 0} {
        fail "flow/wire_rc.tcl gives no slow corner values"
    }
    set_wire_rc -corner typical -clock -layer Metal4
    estimate_parasitics -placement
    set parasitics_source "placement estimate, fitted wire RC at typical"
}

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------

namespace eval ::so {}
if {[catch {source $activity_path} message]} {
    fail "activity file $activity_path: $message"
}

# The file applies its entries by name, so the coverage is counted with
# the same names.
set connected {}
foreach pin [get_pins -hierarchical *] {
    if {[$pin net] ne "NULL"} {
        lappend connected $pin
    }
}
set pin_count 0
set annotated 0
foreach object [concat $connected [get_ports *]] {
    incr pin_count
    if {[info exists ::so::activity([string map {\\ {} / .} [get_full_name $object]])]} {
        incr annotated
    }
}
set entries [array size ::so::activity]
set coverage [expr {$pin_count ? double($annotated) / $pin_count : 0.0}]
puts [format "power_breakdown: %d of %d connected pins annotated (%.1f%%) from %d entries" \
    $annotated $pin_count [expr {100.0 * $coverage}] $entries]
if {$coverage < $min_annotated} {
    fail [format "only %.1f%% of the pins have an activity in %s, %.0f%% needed" \
        [expr {100.0 * $coverage}] $activity_path [expr {100.0 * $min_annotated}]]
}

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------

set scene [sta::cmd_scene]
set power [dict create]
set sta_inst [dict create]
foreach inst [sta::network_leaf_instances] {
    set name [[sta::sta_to_db_inst $inst] getName]
    dict set sta_inst $name $inst
    dict set power $name [lrange [sta::instance_power $inst $scene] 0 2]
}

set registers [dict create]
foreach inst [all_registers -cells -edge_triggered] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {![[$db_inst getMaster] isBlock]} {
        dict set registers [$db_inst getName] 1
    }
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc net_loads {net} {
    if {$net eq "NULL"} {
        return {}
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Forward from the clk_core port through buffers, inverters, clock gates
# and the clock cells of u_clock_reset, to the register and SRAM clock
# pins. A divider register is a clock cell, and its output is followed
# into the clock muxes only, since it also feeds its own next state. Each
# cell keeps the clock gate above it.
set block [ord::get_db_block]
set clock_muxes [list $half_mux_cell $qtr_mux_cell]
set unit_cells  [list $core_delay_cell $half_mux_cell $qtr_mux_cell]
set role [dict create]
set gate_above [dict create]
set clock_data_loads {}
set pending [list [list [[$block findBTerm clk_core] getNet] ""]]
for {set next 0} {$next < [llength $pending]} {incr next} {
    lassign [lindex $pending $next] net gate
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [$inst getMaster]
        set master_name [$master getName]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $role $name]} {
            continue
        }
        set follow ""
        set below $gate
        if {[$master isBlock] && $pin eq "A_CLK"} {
            dict set role $name sram
        } elseif {[dict exists $registers $name] && $pin eq "CLK"} {
            set muxes [lmap load [net_loads [output_net $inst]] {
                if {[[$load getInst] getName] ni $clock_muxes} {
                    continue
                }
                $load getInst
            }]
            dict set role $name [expr {[llength $muxes] > 0 ? "unit" : "register"}]
            foreach mux $muxes {
                if {![dict exists $role [$mux getName]]} {
                    dict set role [$mux getName] unit
                    dict set gate_above [$mux getName] $gate
                    lappend pending [list [output_net $mux] $gate]
                }
            }
        } elseif {$master_name eq "sg13g2_slgcp_1" && $pin eq "CLK"} {
            dict set role $name gate
            set follow [[$inst findITerm GCLK] getNet]
            set below $name
        } elseif {$name in $unit_cells || [string match u_clock_reset.* $name]} {
            dict set role $name unit
            set follow [output_net $inst]
        } elseif {[string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name]
                  || [string match sg13g2_dlygate* $master_name]} {
            dict set role $name buffer
            set follow [output_net $inst]
        } else {
            if {[$master getType] eq "CORE"} {
                lappend clock_data_loads $name/$pin
            }
            continue
        }
        dict set gate_above $name $gate
        if {$follow ne "" && $follow ne "NULL"} {
            lappend pending [list $follow $below]
        }
    }
}

# Tree buffers by what they drive. Dummy loads and padding are known by
# name, and padding is looked through, so that a buffer that reaches any
# register or SRAM clock pin through padding alone is still a leaf.
set buffer_loads [dict create]
dict for {name kind} $role {
    if {$kind eq "buffer"} {
        dict set buffer_loads $name [lmap load [net_loads [output_net [$block findInst $name]]] {
            [$load getInst] getName
        }]
    }
}

proc is_padding {name} {
    foreach pattern $::padding_patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc reached_kinds {name} {
    set found {}
    foreach load [dict get $::buffer_loads $name] {
        if {![dict exists $::role $load]} {
            continue
        }
        set kind [dict get $::role $load]
        if {$kind eq "buffer"} {
            if {[llength [dict get $::buffer_loads $load]] == 0} {
                continue
            }
            if {[is_padding $load]} {
                lappend found {*}[reached_kinds $load]
                continue
            }
        }
        lappend found $kind
    }
    return [lsort -unique $found]
}

set tree_kind [dict create]
set unclassified {}
set mixed 0
dict for {name loads} $buffer_loads {
    set reached [reached_kinds $name]
    set drives_sink [expr {"register" in $reached || "sram" in $reached}]
    if {[llength $loads] == 0} {
        if {[string match clkload* $name]} {
            dict set tree_kind $name dummy
        } else {
            lappend unclassified "$name (drives nothing)"
        }
    } elseif {[is_padding $name]} {
        dict set tree_kind $name padding
    } elseif {$drives_sink} {
        dict set tree_kind $name leaf
        if {[llength $reached] > 1 || [lindex $reached 0] ni {register sram}} {
            incr mixed
        }
    } elseif {[llength $reached] > 0} {
        dict set tree_kind $name trunk
    } else {
        lappend unclassified "$name (drives no clock pin)"
    }
}
if {[llength $unclassified] > 0} {
    fail "[llength $unclassified] buffers on the clock network can't be classified:\
        [join [lrange $unclassified 0 9] {, }]"
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

set gate_lines {}
dict for {name kind} $role {
    if {$kind ne "gate"} {
        continue
    }
    foreach pin [get_pins -of_objects [dict get $sta_inst $name]] {
        set density([get_property $pin lib_pin_name]) [lindex [get_property $pin activity] 0]
    }
    set clock_density $density(CLK)
    set gated_density $density(GCLK)
    set behind 0
    set tree_power 0.0
    dict for {cell above} $gate_above {
        if {$above ne $name} {
            continue
        }
        switch -- [dict get $role $cell] {
            register {
                incr behind
            }
            buffer {
                set tree_power [expr {$tree_power + [tcl::mathop::+ {*}[dict get $power $cell]]}]
            }
        }
    }
    lappend gate_lines [format "  %-36s %10.2f %10.2f %8.3f %9d %s" $name \
        [expr {$clock_density * 1e-6}] [expr {$gated_density * 1e-6}] \
        [expr {$clock_density > 0 ? $gated_density / $clock_density : 0.0}] \
        $behind [milliwatts $tree_power]]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set group_titles {
    trunk    "trunk buffers"
    leaf     "leaf buffers"
    dummy    "balancing loads"
    padding  "latency padding"
    gate     "clock gates"
    unit     "clock-unit cells"
    register "registers"
    sram     "SRAMs"
    hold     "hold repair"
    repair   "placement and repair_design"
    ports    "port buffers"
    eco      "ECO rounds"
    other    "other buffers"
    logic    "logic"
    physical "physical"
}
set tree_groups {trunk leaf dummy padding gate unit}

set group_of [dict create]
dict for {name values} $power {
    set db_inst [$block findInst $name]
    set master [$db_inst getMaster]
    set master_name [$master getName]
    if {[dict exists $tree_kind $name]} {
        set group [dict get $tree_kind $name]
    } elseif {$master_name eq "sg13g2_slgcp_1"} {
        set group gate
    } elseif {[dict exists $role $name] && [dict get $role $name] eq "unit"} {
        set group unit
    } elseif {[dict exists $registers $name]} {
        set group register
    } elseif {[$master isBlock]} {
        set group sram
    } elseif {[string match sg13g2_dlygate* $master_name]} {
        set group hold
    } elseif {[string match sg13g2_buf_* $master_name]} {
        set group other
        dict for {origin patterns} $buffer_origins {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set group $origin
                    break
                }
            }
            if {$group ne "other"} {
                break
            }
        }
    } elseif {[$master getType] ne "CORE" || [string match sg13g2_tie* $master_name]} {
        set group physical
    } else {
        set group logic
    }
    dict set group_of $name $group
}

set totals [dict create]
set counts [dict create]
foreach group [dict keys $group_titles] {
    dict set totals $group {0.0 0.0 0.0}
    dict set counts $group 0
}
dict for {name group} $group_of {
    dict set totals $group [lmap total [dict get $totals $group] value [dict get $power $name] {
        expr {$total + $value}
    }]
    dict incr counts $group
}

foreach group {register sram leaf trunk gate} {
    if {[dict get $counts $group] == 0} {
        fail "no [dict get $group_titles $group] found in $odb_path"
    }
}

# ----------------------------------------------------------------------------
# Register clock share
# ----------------------------------------------------------------------------

# Last, because it leaves every register pin but CLK at zero density. The
# duty stays, since the Liberty states of the clock pin power depend on it.
set quiet {}
set measured {}
dict for {name group} $group_of {
    if {$group ne "register"} {
        continue
    }
    lappend measured $name
    foreach pin [get_pins -of_objects [dict get $sta_inst $name]] {
        if {[get_property $pin lib_pin_name] ne "CLK" && [$pin net] ne "NULL"} {
            lappend quiet $pin [lindex [get_property $pin activity] 1]
        }
    }
}
foreach {pin duty} $quiet {
    sta::set_power_pin_activity $pin 0.0 $duty
}
set register_clock {0.0 0.0 0.0}
foreach name $measured {
    set values [lrange [sta::instance_power [dict get $sta_inst $name] $scene] 0 2]
    set register_clock [lmap total $register_clock value $values {expr {$total + $value}}]
}
set register_data [lmap total [dict get $totals register] clock $register_clock {expr {$total - $clock}}]

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# The unit is the top-level instance that a name starts with. Cells that
# the flow inserts and synthesized cells named _N_ carry none.
set units [dict create]
dict for {name group} $group_of {
    set unit "(top level)"
    if {[regexp {^(u_[^.]+)\.} $name -> prefix]} {
        set unit $prefix
    }
    if {$group eq "register"} {
        set column 0
    } elseif {$group in $tree_groups} {
        set column 1
    } else {
        set column 2
    }
    if {![dict exists $units $unit]} {
        dict set units $unit {0.0 0.0 0.0}
    }
    set row [dict get $units $unit]
    lset row $column [expr {[lindex $row $column] + [tcl::mathop::+ {*}[dict get $power $name]]}]
    dict set units $unit $row
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc table_row {title count values} {
    lassign $values internal switching leakage
    format "  %-34s %7s %s %s %s %s" $title $count [milliwatts $internal] [milliwatts $switching] \
        [milliwatts $leakage] [milliwatts [expr {$internal + $switching + $leakage}]]
}

proc sum_groups {groups} {
    set sum {0.0 0.0 0.0}
    foreach group $groups {
        set sum [lmap total $sum value [dict get $::totals $group] {expr {$total + $value}}]
    }
    return $sum
}

proc count_groups {groups} {
    set sum 0
    foreach group $groups {
        incr sum [dict get $::counts $group]
    }
    return $sum
}

set buffer_groups {hold repair ports eco other}
set lines {}
lappend lines "Workload power breakdown, typical corner (1.20 V, 25 C)" ""
lappend lines [format "%-40s %s" database $odb_path]
lappend lines [format "%-40s %s" parasitics $parasitics_source]
lappend lines [format "%-40s %s" activity $activity_path]
lappend lines [format "%-40s %d of %d pins (%.1f%%)" "annotated" $annotated $pin_count [expr {100.0 * $coverage}]]
lappend lines [string trimright [format "%-40s %d %s" "other loads of clock nets" \
    [llength $clock_data_loads] [join [lrange $clock_data_loads 0 4] " "]]]
lappend lines [format "%-40s %d" "leaf buffers that also drive tree cells" $mixed]
lappend lines "" "Power by group (mW)" ""
set heading [format "  %-34s %7s %9s %9s %9s %9s" group cells internal switching leakage total]
lappend lines $heading [string repeat - [string length $heading]]
lappend lines [table_row "clock tree" [count_groups $tree_groups] [sum_groups $tree_groups]]
foreach group $tree_groups {
    lappend lines [table_row "  [dict get $group_titles $group]" [dict get $counts $group] [dict get $totals $group]]
}
lappend lines [table_row registers [dict get $counts register] [dict get $totals register]]
lappend lines [table_row "  clock pins" "" $register_clock]
lappend lines [table_row "  data" "" $register_data]
lappend lines [table_row SRAMs [dict get $counts sram] [dict get $totals sram]]
lappend lines [table_row "signal buffers" [count_groups $buffer_groups] [sum_groups $buffer_groups]]
foreach group $buffer_groups {
    lappend lines [table_row "  [dict get $group_titles $group]" [dict get $counts $group] [dict get $totals $group]]
}
lappend lines [table_row logic [dict get $counts logic] [dict get $totals logic]]
lappend lines [table_row physical [dict get $counts physical] [dict get $totals physical]]
lappend lines [string repeat - [string length $heading]]
lappend lines [table_row total [count_groups [dict keys $group_titles]] [sum_groups [dict keys $group_titles]]]

lappend lines "" "SRAMs (mW)" ""
set heading [format "  %-34s %7s %9s %9s %9s %9s" instance "" internal switching leakage total]
lappend lines $heading [string repeat - [string length $heading]]
foreach name [lsort [dict keys $group_of]] {
    if {[dict get $group_of $name] eq "sram"} {
        lappend lines [table_row $name "" [dict get $power $name]]
    }
}

lappend lines "" "Power by unit (mW)" ""
set heading [format "  %-24s %9s %9s %9s %9s" unit registers tree other total]
lappend lines $heading [string repeat - [string length $heading]]
set ranked {}
dict for {unit row} $units {
    lappend ranked [list $unit {*}$row [tcl::mathop::+ {*}$row]]
}
foreach row [lsort -real -decreasing -index 4 $ranked] {
    lassign $row unit register tree other total
    lappend lines [format "  %-24s %s %s %s %s" $unit [milliwatts $register] [milliwatts $tree] \
        [milliwatts $other] [milliwatts $total]]
}

lappend lines "" "Clock gates: clock pin density (M transitions/s), enabled share, registers and tree power (mW) behind" ""
set heading [format "  %-36s %10s %10s %8s %9s %9s" gate CLK GCLK enabled registers tree]
lappend lines $heading [string repeat - [string length $heading]]
lappend lines {*}[lsort $gate_lines]

file mkdir [file dirname $report_path]
set handle [open $report_path w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {$instances_path ne ""} {
    file mkdir [file dirname $instances_path]
    set handle [open $instances_path w]
    puts $handle [join {instance cell group internal_w switching_w leakage_w} \t]
    foreach name [lsort [dict keys $group_of]] {
        puts $handle [join [list [string map {\\ {}} $name] [[[$block findInst $name] getMaster] getName] \
            [dict get $group_of $name] {*}[dict get $power $name]] \t]
    }
    close $handle
}
