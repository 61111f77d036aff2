# ============================================================================
# scan.tcl : scan chains stitched by placed location
# ============================================================================

# Sourced by place.tcl after the first global placement. The scan flops come
# from scan_replace in the floorplan stage with SCD and SCE still open.

set chain_count  8
set stripe_pitch 60.0

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

set domain_roots [dict create \
    $core_delay_cell clk_core \
    $half_mux_cell   clk_half \
    $qtr_mux_cell    clk_qtr]

# Walks from a clock pin back through clock gates and buffers to a root.
# The floorplan stage keeps the dividers on the port net out of scan.
proc clock_domain {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return unclocked
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return unclocked
        }
        set inst [$driver getInst]
        if {[dict exists $::domain_roots [$inst getName]]} {
            return [dict get $::domain_roots [$inst getName]]
        }
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return unclocked
        }
        set net [$input getNet]
    }
    return unclocked
}

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCE] ne "NULL" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend flops $inst
        set domain($inst) [clock_domain [$inst findITerm CLK]]
    }
}

# ----------------------------------------------------------------------------
# Units that must stay together
# ----------------------------------------------------------------------------

# A flop whose output feeds only the data pin of one other flop of its domain
# (a synchronizer first stage, or a plain pipeline) is followed by that flop
# in the chain. A chain then never ends on a synchronizer's first stage.
foreach inst $flops {
    set net [[$inst findITerm Q] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
        continue
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [info exists domain($next)] \
            && $domain($next) eq $domain($inst) && $next ne $inst} {
        set successor($inst) $next
        set has_predecessor($next) 1
    }
}

proc collect_unit {head} {
    set unit {}
    set member $head
    while {$member ne "" && ![info exists ::visited($member)]} {
        set ::visited($member) 1
        lappend unit $member
        set member [expr {[info exists ::successor($member)] ? $::successor($member) : ""}]
    }
    return $unit
}

# Heads first, then rings of flops that only feed each other, which have no
# head and start where they are first met.
set units [dict create]
foreach inst $flops {
    if {![info exists has_predecessor($inst)]} {
        dict lappend units $domain($inst) [collect_unit $inst]
    }
}
foreach inst $flops {
    if {![info exists visited($inst)]} {
        dict lappend units $domain($inst) [collect_unit $inst]
    }
}

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------

# A flop without a reset has its RESET_B on a tie cell
proc has_reset {inst} {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return 0
    }
    set driver [[$pin getNet] getFirstOutput]
    expr {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}

if {[dict exists $units unclocked]} {
    error "scan flops with no clock root or on the clk_core port net: [llength [concat {*}[dict get $units unclocked]]]"
}

set domains {clk_core clk_half clk_qtr}
set total 0
foreach name $domains {
    set size($name) [llength [concat {*}[dict get $units $name]]]
    incr total $size($name)
}

# One chain per domain first, the rest by largest remainder of the share
set remainders {}
foreach name $domains {
    set share [expr {double($size($name)) * $chain_count / $total - 1}]
    set chains($name) [expr {1 + max(0, int(floor($share)))}]
    lappend remainders [list $name [expr {$share - floor($share)}]]
}
set assigned 0
foreach name $domains {
    incr assigned $chains($name)
}
foreach item [lsort -real -decreasing -index 1 $remainders] {
    if {$assigned >= $chain_count} {
        break
    }
    incr chains([lindex $item 0])
    incr assigned
}

# ----------------------------------------------------------------------------
# Order by location and stitch
# ----------------------------------------------------------------------------

# Serpentine over horizontal stripes keeps each chain in one region.
proc serpentine_key {inst} {
    set box [$inst getBBox]
    set pitch [expr {round($::stripe_pitch * $::dbu)}]
    set stripe [expr {[$box yMin] / $pitch}]
    set x [$box xMin]
    if {$stripe % 2} {
        set x [expr {-$x}]
    }
    return [list $stripe $x]
}

set scan_enable [[$block findBTerm scan_en] getNet]

proc attach {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# The RTL ties scan_out low, so each output leaves its tie cell here.
proc drive_port {port net} {
    set old [$port getNet]
    if {$old ne "NULL" && $old ne $net} {
        $port disconnect
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_tie* [[$inst getMaster] getName]] \
                    && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $port connect $net
}

set report [open $reports_dir/scan_chains.txt w]
puts $report [format "%-6s %-10s %8s  %s" chain domain length "first / last"]

set chain 0
foreach name $domains {
    set keyed {}
    foreach unit [dict get $units $name] {
        lappend keyed [list {*}[serpentine_key [lindex $unit 0]] $unit]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }

    set target [expr {double($size($name)) / $chains($name)}]
    set members {}
    set count 0
    set index 0
    foreach unit $ordered {
        lappend members {*}$unit
        incr count [llength $unit]
        if {$count >= round($target * ($index + 1)) && $index < $chains($name) - 1} {
            set chain_members($chain) $members
            set chain_domain($chain) $name
            set members {}
            incr chain
            incr index
        }
    }
    set chain_members($chain) $members
    set chain_domain($chain) $name
    incr chain
}

# Every chain ends on a flop with an asynchronous reset, so that scan_out
# is known after reset in a four-state simulation. The last unit whose own
# last flop has one moves to the end. The last flop of a unit has no
# successor, so it is never a synchronizer's first stage.

# Indexes of the flops that end a unit and have a reset
proc reset_ends {members} {
    set ends {}
    for {set i 0} {$i < [llength $members]} {incr i} {
        set member [lindex $members $i]
        if {[has_reset $member] && ![info exists ::successor($member)]} {
            lappend ends $i
        }
    }
    return $ends
}

# First index of the unit that ends at index last
proc unit_first {members last} {
    set first $last
    while {$first > 0 && [info exists ::successor([lindex $members [expr {$first - 1}]])] \
            && $::successor([lindex $members [expr {$first - 1}]]) eq [lindex $members $first]} {
        incr first -1
    }
    return $first
}

# A chain over a region with no such flop (the clk_core registers of the
# engine, the reader, the LMS and the tone intake are cleared through their
# data pins) takes one unit from the chain of its domain that holds the
# most, the unit whose last flop lies nearest to its own last flop.
for {set index 0} {$index < $chain_count} {incr index} {
    if {[llength [reset_ends $chain_members($index)]]} {
        continue
    }
    set donor -1
    set most 1
    for {set other 0} {$other < $chain_count} {incr other} {
        set count [llength [reset_ends $chain_members($other)]]
        if {$other != $index && $chain_domain($other) eq $chain_domain($index) && $count > $most} {
            set donor $other
            set most $count
        }
    }
    if {$donor < 0} {
        error "scan chain $index holds no flop with a reset, and no chain of $chain_domain($index) has one to spare"
    }
    set anchor [[lindex $chain_members($index) end] getBBox]
    set best -1
    set best_distance 0
    foreach end [reset_ends $chain_members($donor)] {
        set box [[lindex $chain_members($donor) $end] getBBox]
        set distance [expr {abs([$box xMin] - [$anchor xMin]) + abs([$box yMin] - [$anchor yMin])}]
        if {$best < 0 || $distance < $best_distance} {
            set best $end
            set best_distance $distance
        }
    }
    set first [unit_first $chain_members($donor) $best]
    set unit [lrange $chain_members($donor) $first $best]
    set chain_members($donor) [lreplace $chain_members($donor) $first $best]
    set chain_members($index) [concat $chain_members($index) $unit]
    puts [format "scan: chain %d takes %s (%d flops) from chain %d, %.1f um from its last flop" \
        $index [[lindex $unit end] getName] [llength $unit] $donor [expr {double($best_distance) / $dbu}]]
}

for {set index 0} {$index < $chain_count} {incr index} {
    set members $chain_members($index)
    if {[has_reset [lindex $members end]]} {
        continue
    }
    set last [expr {[llength $members] - 1}]
    while {$last >= 0 && (![has_reset [lindex $members $last]] \
            || [info exists successor([lindex $members $last])])} {
        incr last -1
    }
    if {$last < 0} {
        error "scan chain $index holds no flop with a reset"
    }
    set first [unit_first $members $last]
    set unit [lrange $members $first $last]
    set chain_members($index) [concat [lreplace $members $first $last] $unit]
}

for {set index 0} {$index < $chain_count} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $port connect $previous
    }
    foreach inst $chain_members($index) {
        attach [$inst findITerm SCD] $previous
        attach [$inst findITerm SCE] $scan_enable
        set previous [[$inst findITerm Q] getNet]
    }
    drive_port [$block findBTerm "scan_out\[$index\]"] $previous
    puts $report [format "%-6d %-10s %8d  %s / %s" $index $chain_domain($index) \
        [llength $chain_members($index)] [[lindex $chain_members($index) 0] getName] \
        [[lindex $chain_members($index) end] getName]]
}
close $report
