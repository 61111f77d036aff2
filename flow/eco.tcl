# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

# The setup round works on both corners. Hold is repaired afterwards in a
# session with the fast corner alone, because with both corners loaded the
# divided clocks take the slow corner's latency up to their divider at the
# fast corner too. In r08 that hid a 0.065 ns hold miss from clk_half to
# clk_core, and the hold buffers that the mixed view asked for cost the
# round 0.17 ns of setup.
set round setup
if {[info exists ::env(ECO_ROUND)]} {
    set round $::env(ECO_ROUND)
}
set figures $reports_dir/eco_figures.txt

# ----------------------------------------------------------------------------
# Worst slack of one corner and mode alone, for the later rounds' judgement
# ----------------------------------------------------------------------------

if {$round eq "check"} {
    load_database $flow_dir/eco.odb
    read_spef $flow_dir/eco_$flow_corners.spef
    set ::clock_tree_built 1
    if {[info exists ::env(ECO_CHECK_MODE)] && $::env(ECO_CHECK_MODE) eq "shift"} {
        read_sdc constraints/dmt_ec_shift.sdc
    } else {
        read_flow_constraints
    }
    puts [format "eco check: setup %.4f hold %.4f" [sta::worst_slack -max] [sta::worst_slack -min]]
    exit 0
}

# The setup round starts from the routed database. The mend rounds repair
# what the reroutes left: slew and load misses on rerouted nets, clock pins
# behind a tree net that was rerouted round an SRAM, and antenna nets that
# diodes do not mend. The first comes after the setup round, whose reroute
# touches the most nets, and the second after the hold rounds.
set hold_rounds {hold hold_shift}
set mend_rounds {mend mend_final}
set final_rounds {setup_final}
set later_rounds [concat $hold_rounds $mend_rounds $final_rounds]
set source [expr {$round in $later_rounds ? "eco" : "route"}]
load_database $flow_dir/$source.odb

# Port budgets count from the clock arrivals of the built trees, which the
# constraints read when they are loaded, so the parasitics come first. In
# r12 the constraints came first: the shift-mode hold round then counted
# the input budget of s_axi_wdata[30] from 1.053 ns instead of sign-off's
# 0.947 ns at fast, read +0.050 ns where sign-off reads -0.039 ns, and
# passed the database on. The second hold round reads the shift mode's own
# constraints, since the flow's constraints hold the functional budgets.
foreach corner $flow_corners {
    read_spef -corner $corner $flow_dir/${source}_$corner.spef
}
set ::clock_tree_built 1
if {$round eq "hold_shift"} {
    read_sdc constraints/dmt_ec_shift.sdc
} else {
    read_flow_constraints
}

if {$round eq "setup"} {
    file delete $figures
    write_corner_figures before_setup $figures
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock sinks into one window
# ----------------------------------------------------------------------------

# The tree stage balances on placement estimates, and the routed clock
# nets differ from them by a spread that no estimate takes up: in the
# trial of the Metal4 clock wire model on r10's placement the routed
# arrivals were 0.05 ns earlier than estimated on average, but single
# sinks up to 0.16 ns earlier and 0.24 ns later, where a clock net had
# to go round an SRAM. The specification allows 0.6 ns of skew within a
# domain and across a crossing. The setup round takes the routed arrivals
# of every register and SRAM clock pin of the three functional clocks at
# the slow corner, picks a window of clock_window ns, and brings the other
# sinks into it: a late sink gets a larger driver on its path where the
# window then holds more sinks, and a leaf net's early sinks get a small
# buffer ahead of them, up to three deep. One window over all three clocks
# also bounds the skew of every crossing.
set clock_window 0.45
set clock_aim    0.05
set clock_window_end 1e30
set pad_launch_margin 0.5
set pad_spread        0.5
set pad_step_slack    0.25
set pad_reach         60.0

# Register and SRAM clock pins with their arrival at the slow corner. The
# dividers hang on the clock port's buffer, ahead of every tree, and are
# generators, not sinks.
proc clock_sink_arrivals {} {
    set result [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set iterm [$inst findITerm A_CLK]
        } elseif {[$inst findITerm Q] ne "NULL"} {
            set iterm [$inst findITerm CLK]
        } else {
            continue
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match clk_core_port_buffer* [[$driver getInst] getName]]} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[llength [get_property $pin clocks]] == 0} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} {
            continue
        }
        dict set result [get_full_name $pin] $arrival
    }
    return $result
}

# The window's start. A late sink can only be made earlier by a larger
# driver, which moves its neighbours too, while an early sink takes a pad
# of its own, so each late sink counts as clock_late_cost leaf nets to
# pad. Window ends are tried at the latest few hundred sinks.
set clock_late_cost 10

proc clock_window_start {arrivals} {
    set net_of [dict create]
    dict for {pin arrival} $arrivals {
        dict set net_of $pin [get_full_name [get_nets -of_objects [get_pins $pin]]]
    }
    set sorted [lsort -real -stride 2 -index 1 $arrivals]
    set count [expr {[llength $sorted] / 2}]
    set best_cost 1e30
    set best_start 0.0
    for {set late 0} {$late < min($count, 300)} {incr late} {
        set end [lindex $sorted [expr {2 * ($count - 1 - $late) + 1}]]
        set start [expr {$end - $::clock_window}]
        set nets [dict create]
        foreach {pin arrival} $sorted {
            if {$arrival >= $start} {
                break
            }
            dict set nets [dict get $net_of $pin] 1
        }
        set cost [expr {[dict size $nets] + $::clock_late_cost * $late}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best_start $start
        }
    }
    return $best_start
}

proc clock_window_misses {arrivals start} {
    set early 0
    set late 0
    dict for {pin arrival} $arrivals {
        if {$arrival < $start} {
            incr early
        } elseif {$arrival > $start + $::clock_window} {
            incr late
        }
    }
    list $early $late
}

proc clock_driver_of {pin_name} {
    set net [get_nets -of_objects [get_pins $pin_name]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
        return ""
    }
    return [get_cells -of_objects $driver]
}

proc balance_clock_sinks {} {
    set_case_analysis 0 [get_ports scan_mode]
    set arrivals [clock_sink_arrivals]
    set start [clock_window_start $arrivals]
    lassign [clock_window_misses $arrivals $start] early late
    set values [lsort -real [dict values $arrivals]]
    puts [format "ECO: clock sinks %d from %.3f to %.3f ns, window %.3f to %.3f ns, %d early, %d late" \
        [llength $values] [lindex $values 0] [lindex $values end] $start [expr {$start + $::clock_window}] $early $late]

    # Late sinks: a larger driver on the path, from the leaf upwards, kept
    # where the window then holds more sinks
    set larger {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    set tried [dict create]
    set resized 0
    dict for {pin arrival} $arrivals {
        if {$arrival <= $start + $::clock_window} {
            continue
        }
        set pin_name $pin
        for {set depth 0} {$depth < 6} {incr depth} {
            set cell [clock_driver_of $pin_name]
            if {$cell eq ""} {
                break
            }
            set name [get_full_name $cell]
            set master [get_property $cell ref_name]
            set pin_name $name/A
            if {[dict exists $tried $name] || ![dict exists $larger $master]} {
                continue
            }
            dict set tried $name 1
            set inside [expr {[llength [dict values $arrivals]] - [tcl::mathop::+ {*}[clock_window_misses $arrivals $start]]}]
            replace_cell $cell [dict get $larger $master]
            set trial [clock_sink_arrivals]
            set trial_inside [expr {[llength [dict values $trial]] - [tcl::mathop::+ {*}[clock_window_misses $trial $start]]}]
            if {$trial_inside > $inside} {
                set arrivals $trial
                incr resized
                puts "ECO: clock driver $name from $master to [dict get $larger $master]"
                if {[dict get $arrivals $pin] <= $start + $::clock_window} {
                    break
                }
            } else {
                replace_cell $cell $master
            }
        }
    }
    set arrivals [clock_sink_arrivals]

    # Early sinks: a small buffer ahead of each leaf net's early sinks, and
    # another ahead of those still early, up to three deep. A register
    # whose launched paths hold less than pad_launch_margin of setup slack
    # is left unpadded while it lies within pad_spread of the latest sink,
    # which keeps it under the skew limit: in r20 a pad of 0.38 ns on the
    # engine's phase copy took 0.18 ns from the IFFT write data paths that
    # it launches, and the round was undone.
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set kept_early [dict create]
    dict for {pin arrival} $arrivals {
        if {$arrival >= $latest - $::pad_spread && [regsub {/CLK$} $pin /Q launch_pin]} {
            set launch_slack [get_property [get_pins $launch_pin] slack_max]
            if {$launch_slack ne "" && $launch_slack < $::pad_launch_margin} {
                dict set kept_early $pin $launch_slack
            }
        }
    }
    dict for {pin launch_slack} $kept_early {
        puts [format "ECO: clock sink %s left unpadded at %.3f ns, launch slack %.3f ns" \
            $pin [dict get $arrivals $pin] $launch_slack]
    }
    # A register whose launched paths hold less than pad_step_slack takes
    # no further pad, since one pad adds up to 0.2 ns. In the first build
    # of r21 the engine's phase copy lay 0.71 ns below the latest sink, out
    # of the rule above, and its pad took it from 2.383 to 2.725 ns and the
    # IFFT write data paths that it launches to -0.062 ns.
    set padded 0
    set stopped [dict create]
    for {set pass 0} {$pass < 3} {incr pass} {
        set groups [dict create]
        dict for {pin arrival} $arrivals {
            if {$arrival >= $start + $::clock_aim || [dict exists $kept_early $pin]} {
                continue
            }
            if {[regsub {/CLK$} $pin /Q launch_pin]} {
                set launch_slack [get_property [get_pins $launch_pin] slack_max]
                if {$launch_slack ne "" && $launch_slack < $::pad_step_slack} {
                    dict set stopped $pin [list $arrival $launch_slack]
                    continue
                }
            }
            dict lappend groups [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
        }
        # A leaf net is padded only where one of its sinks is early
        set groups [dict filter $groups script {net pins} {
            expr {[tcl::mathfunc::min {*}[lmap p $pins {dict get $arrivals $p}]] < $start}
        }]
        if {[dict size $groups] == 0} {
            break
        }
        # A pad drives only sinks near each other, from their centre, so
        # that the leaf buffer drives the wire to them. In the first build of
        # r21 one pad drove the engine's phase copy and two sinks 250 um away
        # from a point between them, and added 0.34 ns once routed against
        # 0.13 ns in the session's own timing.
        dict for {net pins} $groups {
            set places [dict create]
            foreach pin $pins {
                dict set places $pin [iterm_location [iterm_of_pin $pin]]
            }
            while {[dict size $places] > 0} {
                lassign [lindex [dict values $places] 0] first_x first_y
                set members {}
                set xs {}
                set ys {}
                dict for {pin place} $places {
                    lassign $place x y
                    if {abs($x - $first_x) + abs($y - $first_y) <= $::pad_reach} {
                        lappend members $pin
                        lappend xs $x
                        lappend ys $y
                    }
                }
                foreach pin $members {
                    dict unset places $pin
                }
                set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
                set name eco_clock_pad_${pass}_$padded
                insert_buffer -net $net -load_pins [get_pins $members] -location $centre \
                    -buffer_cell sg13g2_buf_2 -buffer_name $name -net_name $name
                incr padded
            }
        }
        set arrivals [clock_sink_arrivals]
    }
    dict for {pin figures} $stopped {
        puts [format "ECO: clock sink %s pads stopped at %.3f ns, launch slack %.3f ns" $pin {*}$figures]
    }
    lassign [clock_window_misses $arrivals $start] early late
    set values [lsort -real [dict values $arrivals]]
    # A capture delay may reach the latest sink that stays late, which
    # widens no spread
    set ::clock_window_end [expr {max($start + $::clock_window, [lindex $values end])}]
    puts [format "ECO: clock sinks after %d drivers resized and %d pads: %.3f to %.3f ns, %d early, %d late" \
        $resized $padded [lindex $values 0] [lindex $values end] $early $late]
    unset_case_analysis [get_ports scan_mode]
    list $resized $padded
}

proc clock_window_met {} {
    set_case_analysis 0 [get_ports scan_mode]
    set arrivals [clock_sink_arrivals]
    set misses [clock_window_misses $arrivals [clock_window_start $arrivals]]
    unset_case_analysis [get_ports scan_mode]
    expr {[tcl::mathop::+ {*}$misses] == 0}
}

# Worst setup and hold slack of eco.odb at one corner in one mode, read in
# a session of its own
proc corner_check {corner mode log} {
    exec env ECO_ROUND=check FLOW_CORNER=$corner ECO_CHECK_MODE=$mode \
        openroad -no_init -exit [info script] > $::flow_dir/logs/$log.log 2>@1
    set handle [open $::flow_dir/logs/$log.log]
    set text [read $handle]
    close $handle
    if {![regexp {eco check: setup (-?[0-9.]+) hold (-?[0-9.]+)} $text -> setup hold]} {
        error "no slack figures in $::flow_dir/logs/$log.log"
    }
    return [list $setup $hold]
}

proc slow_setup {log} {
    lindex [corner_check slow func $log] 0
}

# The judged figures of a later round: setup at slow, hold at fast in both
# modes
proc round_figures {log} {
    list [lindex [corner_check slow func ${log}_slow] 0] \
         [lindex [corner_check fast func ${log}_fast] 1] \
         [lindex [corner_check fast shift ${log}_fast_shift] 1]
}

# A final round that stops leaves the database of the rounds before it,
# which sign-off then judges. In the first build of r21 repair_timing
# stopped there on a net whose global route reached one of its two pins
# (RSZ-0074).
proc run_later_rounds {} {
    foreach {round corner} {mend slow hold fast hold_shift fast mend_final slow setup_final slow} {
        if {[catch {exec env ECO_ROUND=$round FLOW_CORNER=$corner openroad -no_init -exit [info script] \
                > $::flow_dir/logs/eco_$round.log 2>@1}]} {
            if {$round ni $::final_rounds} {
                error "ECO $round round stopped, see $::flow_dir/logs/eco_$round.log"
            }
            set reason [lindex [split [string trim [exec tail -2 $::flow_dir/logs/eco_$round.log]] \n] 0]
            set kept $::flow_dir/eco_before_$round
            if {[file exists $kept.odb]} {
                file copy -force $kept.odb $::flow_dir/eco.odb
                foreach corner {slow fast} {
                    file copy -force ${kept}_$corner.spef $::flow_dir/eco_$corner.spef
                }
                foreach path [glob $::flow_dir/eco.odb $::flow_dir/eco_*.spef] {
                    file mtime $path [clock seconds]
                }
            }
            set handle [open $::figures a]
            puts $handle "$round round stopped, eco.odb stands: $reason"
            close $handle
            puts "ECO $round round stopped, eco.odb stands: $reason"
        }
    }
}

# ----------------------------------------------------------------------------
# Mend targets
# ----------------------------------------------------------------------------

# Sign-off judges clock pin slew at the typical corner against 150 ps. The
# mend rounds read the slow corner, where the pins that sign-off failed in
# r12 read 0.228 ns (182 ps at typical, u_fir.operand_coef[19]) and the
# next two 0.199 ns (under 150 ps at typical). A register or SRAM clock
# pin over clock_pin_slew at slow gets a buffer beside it.
set clock_pin_slew 0.18

proc slow_clock_pins {} {
    set pins {}
    foreach clock [all_clocks] {
        foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $::clock_pin_slew} {
                dict set pins [get_full_name $pin] $slew
            }
        }
    }
    return $pins
}

# Nets that break the antenna rule, with their violating gate pins, from a
# check_antennas report
proc antenna_pins {report} {
    set pins {}
    if {![file exists $report]} {
        return $pins
    }
    set handle [open $report]
    set net ""
    set pin ""
    foreach line [split [read $handle] \n] {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[string match *VIOLATED* $line] && $net ne "" && $pin ne ""} {
            if {![dict exists $pins $net] || $pin ni [dict get $pins $net]} {
                dict lappend pins $net $pin
            }
        }
    }
    close $handle
    return $pins
}

# ----------------------------------------------------------------------------
# Pass through
# ----------------------------------------------------------------------------

# A round with nothing to repair passes the database on unchanged, because
# every change costs a detailed route of its own. The setup round leaves
# hold to the hold round, and the hold round judges hold alone.
set setup_worst [sta::worst_slack -max]
set hold_worst  [sta::worst_slack -min]
# The fanout count is left out, because it crashes OpenSTA here
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "ECO %s round: setup %.3f ns, hold %.3f ns, %d slew and load misses" \
    $round $setup_worst $hold_worst $electrical]

if {$round in $mend_rounds} {
    set_case_analysis 0 [get_ports scan_mode]
    set clock_pins [slow_clock_pins]
    unset_case_analysis [get_ports scan_mode]
    set antenna_report $reports_dir/eco_antenna_${round}_before.rpt
    check_antennas -report_file $antenna_report
    set antenna_targets [antenna_pins $antenna_report]
    set mend_before [list $electrical [dict size $clock_pins] [dict size $antenna_targets]]
    puts [format "ECO %s round: %d slew and load misses, %d clock pins over %.3f ns, %d antenna nets" \
        $round {*}[lrange $mend_before 0 1] $clock_pin_slew [lindex $mend_before 2]]
    dict for {pin slew} $clock_pins {
        puts [format "ECO: clock pin %s at %.3f ns" $pin $slew]
    }
    if {[tcl::mathop::+ {*}$mend_before] == 0} {
        set handle [open $figures a]
        puts $handle "$round round passed on: no slew, load, clock pin slew or antenna miss"
        close $handle
        exit 0
    }
}

if {$round eq "setup" && $setup_worst >= 0.0 && $electrical == 0 && [clock_window_met]} {
    puts "No setup or electrical violators and the clock sinks in one window, the routed database is passed on"
    write_db $flow_dir/eco.odb
    foreach corner {slow fast} {
        file copy -force $flow_dir/route_$corner.spef $flow_dir/eco_$corner.spef
    }
    set handle [open $figures a]
    puts $handle "setup round passed on: no setup or electrical violator"
    close $handle
    run_later_rounds
    exit 0
}
if {$round in $hold_rounds && $hold_worst >= 0.0} {
    set handle [open $figures a]
    puts $handle [format "%s round passed on: fast hold %.3f ns" $round $hold_worst]
    close $handle
    exit 0
}
if {$round in $final_rounds && $setup_worst >= 0.0} {
    set handle [open $figures a]
    puts $handle [format "%s round passed on: slow setup %.3f ns" $round $setup_worst]
    close $handle
    exit 0
}

# A later round can be undone back to the database that it started from
if {$round in $later_rounds} {
    set kept eco_before_$round
    file copy -force $flow_dir/eco.odb $flow_dir/$kept.odb
    foreach corner {slow fast} {
        file copy -force $flow_dir/eco_$corner.spef $flow_dir/${kept}_$corner.spef
    }
}
if {$round in $hold_rounds} {
    set setup_before [slow_setup eco_${round}_check_before]
}
if {$round in [concat $mend_rounds $final_rounds]} {
    set figures_before [round_figures eco_${round}_check_before]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# An SRAM input whose routed slew is near the macro's limit gets a buffer
# beside the pin. Repair judged these nets at their driver, and in r10
# u_coef1.u_ram/A_DIN[20] kept 0.84 ns against 0.595 ns at slow, at the
# end of 340 um of wire around the control pins of band W1. The SRAM
# Liberty limits its inputs to 0.5952 ns at the slow corner, and a pin
# over 80% of that gets a buffer, to leave it under 0.5 ns.
set macro_input_slew 0.5952

proc buffer_macro_inputs {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            set slew [get_property $pin slew_max]
            if {$slew eq "" || $slew < 0.8 * $::macro_input_slew} {
                continue
            }
            set iterm [$inst findITerm [get_property $pin lib_pin_name]]
            set name eco_macro_input_$count
            insert_buffer -net [[$iterm getNet] getName] -load_pins $pin \
                -buffer_cell sg13g2_buf_4 -buffer_name $name -net_name $name
            incr count
        }
    }
    puts "ECO: $count macro inputs buffered"
}

# A register that still misses setup after sizing gets a buffer ahead of
# its clock pin, if the paths that it launches can give up the delay. In
# r10 the last miss (-0.011 ns into lms_wr_data[9]) was an LMS carry chain
# of sg13g2_o21ai_1 cells, which have no larger size, launched 0.30 ns
# later than it was captured. Registers within 20 ps of a miss are taken
# too, since the reroute moves slack by a few ps. The hold round repairs
# what the later capture costs at the fast corner.
proc delay_late_captures {} {
    set launch_margin  0.3
    set capture_margin 0.02
    set count 0
    # Names first: the path ends do not outlive a change of the netlist, and
    # in r11 the second insertion read a freed one (signal 11).
    set names {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 50 \
            -endpoint_path_count 1 -slack_max $capture_margin] {
        lappend names [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
    }
    foreach name [lsort -unique $names] {
        set cell [get_cells $name]
        set inst [sta::sta_to_db_inst $cell]
        set clock_pin [$inst findITerm CLK]
        set output [$inst findITerm Q]
        if {$clock_pin eq "NULL" || $output eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        set launch_slack [get_property [get_pins [get_full_name $cell]/Q] slack_max]
        if {$launch_slack ne "" && $launch_slack < $launch_margin} {
            puts "ECO: [get_full_name $cell] launches at [format %.3f $launch_slack] ns, clock left alone"
            continue
        }
        # The later capture must stay inside the clock window
        set arrival [get_property [get_pins [get_full_name $cell]/CLK] arrival_max_rise]
        if {$arrival + 0.15 > $::clock_window_end} {
            puts "ECO: [get_full_name $cell] clock at [format %.3f $arrival] ns, too late to delay"
            continue
        }
        # One sg13g2_buf_2 after another, up to three, while the register
        # still misses, the paths that it launches keep launch_margin, and
        # the clock stays inside the window
        set clock_name [get_full_name $cell]/CLK
        for {set step 0} {$step < 3} {incr step} {
            set buffer eco_capture_delay_$count
            insert_buffer -net [[$clock_pin getNet] getName] -load_pins [get_pins $clock_name] \
                -buffer_cell sg13g2_buf_2 -buffer_name $buffer -net_name $buffer
            incr count
            set before_step $arrival
            set arrival [get_property [get_pins $clock_name] arrival_max_rise]
            set step_delay [expr {$arrival - $before_step}]
            set capture_slack [get_property [get_pins [get_full_name $cell]/D] slack_max]
            set launch_slack [get_property [get_pins [get_full_name $cell]/Q] slack_max]
            puts [format "ECO: %s clock delayed by %s to %.3f ns, capture slack %.3f ns, launch slack %.3f ns" \
                [get_full_name $cell] $buffer $arrival $capture_slack $launch_slack]
            if {$capture_slack eq "" || $launch_slack eq ""
                    || $capture_slack >= $capture_margin || $launch_slack < $launch_margin} {
                break
            }
            if {$arrival + $step_delay > $::clock_window_end} {
                # No room for another buffer: the last one takes the size
                # that gives the most capture slack with its clock still in
                # the window
                set last [clock_driver_of $clock_name]
                set best_cell sg13g2_buf_2
                set best_slack $capture_slack
                foreach size {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
                    replace_cell $last $size
                    set trial_arrival [get_property [get_pins $clock_name] arrival_max_rise]
                    set trial_slack [get_property [get_pins [get_full_name $cell]/D] slack_max]
                    puts [format "ECO: %s as %s: clock %.3f ns, capture slack %.3f ns" \
                        [get_full_name $last] $size $trial_arrival $trial_slack]
                    if {$trial_arrival <= $::clock_window_end && $trial_slack > $best_slack} {
                        set best_cell $size
                        set best_slack $trial_slack
                    }
                }
                replace_cell $last $best_cell
                break
            }
        }
    }
    puts "ECO: $count capture clock delay buffers"
}

# Location of an instance terminal in microns
proc iterm_location {iterm} {
    set dbu [[ord::get_db_block] getDefUnits]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc iterm_of_pin {name} {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    $inst findITerm [get_property $pin lib_pin_name]
}

# Pins over a slew or load limit at the routed parasitics, from OpenSTA's
# own report of the violators
proc electrical_pins {} {
    set path $::reports_dir/eco_electrical.txt
    sta::redirect_file_begin $path
    report_check_types -max_slew -max_capacitance -violators -digits 3
    sta::redirect_file_end
    set handle [open $path]
    set pins {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $handle
    return [lsort -unique $pins]
}

# repair_design in an ECO session times the nets that it may change with
# wire load models (EST-0027), so it does not see a net that the reroute
# led round an SRAM: in the trial of the mend round on r12's result,
# _086203_ (1,769 um for 181 um, 3.32 ns of slew at slow behind an
# sg13g2_a22oi_1) passed it unchanged. Each net with a pin over its limit
# at the routed parasitics gets a strong buffer at its driver, which then
# drives only the buffer's input.
proc buffer_electrical_nets {} {
    set nets {}
    foreach pin [electrical_pins] {
        set cell [get_cells -quiet -of_objects [get_pins $pin]]
        if {$cell ne "" && [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins $pin]]
        if {$net ne ""} {
            dict set nets [get_full_name $net] [sta::sta_to_db_net $net]
        }
    }
    set count 0
    dict for {name net} $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            puts "ECO: net $name over its limit has no driving cell, left alone"
            continue
        }
        set buffer eco_electrical_$count
        insert_buffer -net $name -buffer_cell sg13g2_buf_8 -location [iterm_location $driver] \
            -buffer_name $buffer -net_name $buffer
        puts "ECO: net $name driven through $buffer from [[$driver getInst] getName]"
        incr count
    }
    puts "ECO: $count nets over a slew or load limit buffered at their driver"
}

# A clock pin whose net was routed round an SRAM gets a buffer beside it,
# so that the long wire ends at the buffer's input and the pin sees the
# buffer's own edge. In r12 u_fir.operand_coef[19] hung 215 um from its
# sg13g2_buf_16 across u_repl1 on a net routed 1,317 um round it, and read
# 182 ps at typical.
proc buffer_clock_pins {pins} {
    set count 0
    dict for {name slew} $pins {
        set iterm [iterm_of_pin $name]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set buffer eco_clock_pin_$count
        insert_buffer -net [$net getName] -load_pins [get_pins $name] -buffer_cell sg13g2_buf_4 \
            -location [iterm_location $iterm] -buffer_name $buffer -net_name $buffer
        puts [format "ECO: clock pin %s (%.3f ns) now behind %s, slew %.3f ns" \
            $name $slew $buffer [get_property [get_pins $name] slew_max]]
        incr count
    }
    puts "ECO: $count clock pins buffered"
}

# Antenna diodes do not mend a gate at the end of a long run of Metal2:
# in r12 _072790_ ran about 300 um along the west edge of the west SRAM
# column, and _157261_/B1 kept a ratio of 214 against 200 with 12 diodes
# on the net after four rounds of repair_antennas. A buffer halfway
# between the driver and the violating gates cuts the run in two, and
# each gate then sees about half the metal.
proc split_antenna_nets {targets} {
    set count 0
    dict for {net_name pin_names} $targets {
        set net [[ord::get_db_block] findNet $net_name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set loads {}
        set sum_x 0.0
        set sum_y 0.0
        foreach name $pin_names {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                continue
            }
            lappend loads $pin
            lassign [iterm_location [iterm_of_pin $name]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        if {$loads eq ""} {
            continue
        }
        lassign [iterm_location $driver] driver_x driver_y
        set x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
        set y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
        set buffer eco_antenna_split_$count
        insert_buffer -net $net_name -load_pins $loads -buffer_cell sg13g2_buf_2 \
            -location [list $x $y] -buffer_name $buffer -net_name $buffer
        puts [format "ECO: antenna net %s split by %s at (%.1f, %.1f) before %s" \
            $net_name $buffer $x $y [join $pin_names " "]]
        incr count
    }
    puts "ECO: $count antenna nets split"
}

# Cell, master and place of every instance before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getPlacementStatus]]
}

global_route -start_incremental

# Buffer removal, pin swaps and cloning move loads between nets of cells
# that keep their master and place, which the net tracking below would miss.
set repair_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}

if {$round eq "setup"} {
    balance_clock_sinks
    # Weak drivers on long routed nets come first, since their slew spoils
    # every path through them.
    repair_design -slew_margin 10 -cap_margin 10
    buffer_macro_inputs
    # The clock pads can cost setup on a design that met it when routed:
    # in r14 they took it from +0.072 to -0.145 ns, and the round was
    # undone with its SRAM input buffers. Setup is therefore repaired
    # after the pads in every case.
    repair_timing -setup -repair_tns 100 {*}$repair_options
    delay_late_captures
} elseif {$round in $final_rounds} {
    # A setup miss that the rounds before left, repaired without clock
    # pads: in r20 the setup round's pads cost 0.17 ns and the round was
    # undone, which left one endpoint of the engine's complex multiplier
    # at -0.006 ns. Capture delays may reach the latest clock sink, which
    # widens no spread.
    set_case_analysis 0 [get_ports scan_mode]
    set ::clock_window_end [tcl::mathfunc::max {*}[dict values [clock_sink_arrivals]]]
    unset_case_analysis [get_ports scan_mode]
    repair_timing -setup -repair_tns 100 {*}$repair_options
    delay_late_captures
} elseif {$round in $mend_rounds} {
    # The SRAM inputs get their buffers here too, since the setup round
    # that also places them may be undone
    buffer_macro_inputs
    buffer_electrical_nets
    repair_design -slew_margin 10 -cap_margin 10
    buffer_clock_pins $clock_pins
    split_antenna_nets $antenna_targets
} else {
    repair_timing -hold -hold_margin 0.05 {*}$repair_options
}

# Only new and resized cells may move in legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        continue
    }
    lassign [dict get $before $name] master location status
    if {$master eq [[$inst getMaster] getName] && $status eq "PLACED"} {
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

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

# Nets on new, resized or moved cells lose their wires and are routed
# again, clock nets too, whose old wires would miss a resized flop's pin.
set touched {}
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed 1
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        set changed [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]}]
    }
    if {!$changed} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "ECO $round round: $changed_cells cells new, resized or moved, [dict size $touched] nets touched, $destroyed wires removed"

global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion_$round.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set diode_cell sg13g2_antennanp
set drc_report $reports_dir/eco_drc_$round.rpt
detailed_route -output_drc $drc_report -verbose 1

# Rerouted long nets can break the antenna rule again. A net that still
# breaks it after four rounds is left to the sign-off antenna check.
set antenna_rounds 0
set antenna_nets [check_antennas -report_file $reports_dir/eco_antenna_$round.rpt]
while {$antenna_nets > 0 && $antenna_rounds < 4} {
    incr antenna_rounds
    repair_antennas $diode_cell -ratio_margin 20
    check_placement
    global_connect
    detailed_route -output_drc $drc_report -verbose 1
    set antenna_nets [check_antennas -report_file $reports_dir/eco_antenna_$round.rpt]
}
if {$antenna_nets > 0} {
    puts "Antenna violations on $antenna_nets nets remain, see $reports_dir/eco_antenna_$round.rpt"
}

write_db $flow_dir/eco.odb

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

write_corner_spefs $flow_dir/eco
foreach corner $flow_corners {
    read_spef -corner $corner $flow_dir/eco_$corner.spef
}
set setup_after [sta::worst_slack -max]
set hold_after  [sta::worst_slack -min]

set handle [open $figures a]
if {$round eq "setup"} {
    write_corner_figures after_setup $figures
} elseif {$round in $mend_rounds} {
    set_case_analysis 0 [get_ports scan_mode]
    set clock_pins_after [slow_clock_pins]
    unset_case_analysis [get_ports scan_mode]
    dict for {pin slew} $clock_pins_after {
        puts [format "ECO: clock pin %s at %.3f ns after the round" $pin $slew]
    }
    set mend_after [list \
        [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] \
        [dict size $clock_pins_after] $antenna_nets]
    puts $handle [format "%-24s %s" mend_misses_$round [join $mend_after /]]
} elseif {$round in $final_rounds} {
    puts $handle [format "%-14s %-6s %-6s wns %8.3f  tns %10.3f" after_$round slow setup \
        $setup_after [sta::total_negative_slack -max]]
} else {
    puts $handle [format "%-14s %-6s %-6s wns %8.3f  tns %10.3f" after_$round fast hold \
        $hold_after [sta::total_negative_slack -min]]
}
puts $handle [format "%-24s %d" eco_cells_$round $changed_cells]
puts $handle [format "%-24s %d" eco_nets_$round $destroyed]
puts $handle [format "%-24s %d" eco_markers_$round [count_route_markers $drc_report]]
puts $handle [format "%-24s %d" antenna_rounds_$round $antenna_rounds]
puts $handle [format "%-24s %d" antenna_nets_$round $antenna_nets]
close $handle

# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

# A round that leaves its own figure worse is undone, and the database that
# it started from stands. The hold round also must not cost setup at the
# slow corner, which a session of its own reads. In r07 a round that
# repaired both took setup from -0.271 to -0.800 ns.
if {$round eq "setup"} {
    set undo [expr {$setup_after < min($setup_worst, 0.0)}]
    set kept route
    set summary [format "setup %.3f to %.3f ns" $setup_worst $setup_after]
} elseif {$round in $mend_rounds} {
    # Undone if it leaves as many misses as it found, or costs setup at
    # slow. The last round is undone as well if it costs hold at fast in
    # either mode; the first one is followed by the hold rounds, which
    # repair what its clock pin buffers cost. In the trial of the round on
    # r12's result, the buffers took 1.5 ps of hold from a shift-mode
    # endpoint.
    set figures_after [round_figures eco_${round}_check_after]
    set undo [expr {[tcl::mathop::+ {*}$mend_after] >= [tcl::mathop::+ {*}$mend_before]}]
    set judged [expr {$round eq "mend_final" ? 3 : 1}]
    foreach before_figure [lrange $figures_before 0 $judged-1] after_figure [lrange $figures_after 0 $judged-1] {
        if {$after_figure < min($before_figure, 0.0)} {
            set undo 1
        }
    }
    set summary [format "misses (slew and load, clock pins, antenna nets) %s to %s; slow setup, fast hold func and shift %s to %s ns" \
        [join $mend_before /] [join $mend_after /] [join $figures_before /] [join $figures_after /]]
} elseif {$round in $final_rounds} {
    # Undone unless slow setup improves, or if it costs hold at fast in
    # either mode, each read in a session of its own
    set figures_after [round_figures eco_${round}_check_after]
    set undo [expr {[lindex $figures_after 0] <= [lindex $figures_before 0]}]
    foreach before_figure [lrange $figures_before 1 2] after_figure [lrange $figures_after 1 2] {
        if {$after_figure < min($before_figure, 0.0)} {
            set undo 1
        }
    }
    set summary [format "slow setup, fast hold func and shift %s to %s ns" \
        [join $figures_before /] [join $figures_after /]]
} else {
    set setup_after [slow_setup eco_setup_check_after]
    set undo [expr {$hold_after < $hold_worst || $setup_after < min($setup_before, 0.0)}]
    set summary [format "fast hold %.3f to %.3f ns, slow setup %.3f to %.3f ns" \
        $hold_worst $hold_after $setup_before $setup_after]
}

set handle [open $figures a]
if {$undo} {
    # The undone result is kept for reading
    file copy -force $flow_dir/eco.odb $flow_dir/eco_undone_$round.odb
    file copy -force $flow_dir/$kept.odb $flow_dir/eco.odb
    foreach corner {slow fast} {
        file copy -force $flow_dir/${kept}_$corner.spef $flow_dir/eco_$corner.spef
    }
    # The copies keep their source's time, which make would read as stale
    foreach path [glob $flow_dir/eco.odb $flow_dir/eco_*.spef] {
        file mtime $path [clock seconds]
    }
    puts $handle "$round round undone: $summary; $kept.odb stands"
} else {
    puts $handle "$round round kept: $summary"
}
close $handle

if {$round eq "setup"} {
    run_later_rounds
}
