# ============================================================================
# clock_report.tcl : insertion delay, skew and timing per clock pair
# ============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "clock_report: FAIL: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set odb_path    [setting CLOCK_ODB build/flow/final.odb]
set sdc_path    [setting CLOCK_SDC constraints/dmt_ec_func.sdc]
set shift_sdc   [setting CLOCK_SHIFT_SDC constraints/dmt_ec_shift.sdc]
set corners     [setting CLOCK_CORNERS {slow fast}]
set parasitics  [setting CLOCK_PARASITICS spef]
set work_dir    [setting CLOCK_WORK build/checks/clock_report]
set report_path [setting CLOCK_REPORT $work_dir/clock_report.txt]

# The timing summary of a release names the run and the commit that it
# was made from
set summary_path [setting CLOCK_SUMMARY ""]
set run_name     [setting CLOCK_RUN ""]
set commit       [setting CLOCK_COMMIT ""]

# Ports of each interface
set interface_ports {
    west  {tone_* err_*}
    north {s_axi_*}
    east  {rx_* tap_* cln_*}
    south {div_align scan_*}
    reset {rst_n}
}

# The specification's clock targets, in ns. The insertion limit holds in
# both modes. The skew limit holds for the functional trees and their
# crossings, and the spread of clk_test over all three trees is only
# reported, since a shift path has the whole test period for setup.
set max_insertion [setting CLOCK_MAX_INSERTION 3.0]
set max_skew      [setting CLOCK_MAX_SKEW 0.6]

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

# flow/setup.tcl stops after the kit settings when no OpenROAD database is
# present, so a plain interpreter gives the Liberty files of each corner.
set kit [interp create]
$kit eval [list source flow/setup.tcl]
set corner_libs  [$kit eval {set corner_libs}]
set platform_dir [$kit eval {set platform_dir}]
set clock_muxes  [$kit eval {list $half_mux_cell $qtr_mux_cell}]
interp delete $kit

# ============================================================================
# One corner, in a session of its own
# ============================================================================

proc read_parasitics {kind source} {
    switch -- $kind {
        spef {
            set header [open $source]
            set divider /
            while {[gets $header line] >= 0} {
                if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
                    break
                }
            }
            close $header
            sta::set_path_divider $divider
            read_spef $source
            sta::set_path_divider /
        }
        placement {
            estimate_parasitics -placement
        }
    }
}

# Pin arrivals from get_property cover every corner that is loaded, so each
# corner is measured in its own session with only its own Liberty.
proc measure_corner {corner sdc_path result_path} {
    global odb_path parasitics corner_libs platform_dir interface_ports clock_muxes

    # ------------------------------------------------------------------------
    # Design, libraries and parasitics
    # ------------------------------------------------------------------------

    if {![file exists $odb_path]} {
        fail "database not found: $odb_path"
    }
    if {![dict exists $corner_libs $corner]} {
        fail "flow/setup.tcl has no corner $corner"
    }
    read_db $odb_path
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }

    switch -- $parasitics {
        spef {
            set spef [setting CLOCK_SPEF_[string toupper $corner] ""]
            if {$spef eq ""} {
                set found [lsort [glob -nocomplain build/signoff/dmt_ec/parasitics/${corner}_*.spef]]
                set spef [lindex $found 0]
            }
            if {$spef eq "" || ![file exists $spef]} {
                fail "no SPEF for corner $corner (set CLOCK_SPEF_[string toupper $corner])"
            }
            set parasitics_source $spef
        }
        placement {
            source $platform_dir/setRC.tcl
            set parasitics_source "placement estimate"
        }
        none {
            set parasitics_source "none, wires ideal"
        }
        default {
            fail "CLOCK_PARASITICS must be spef, placement or none"
        }
    }

    # Parasitics are read before the constraints, so that at_mean_arrival
    # takes the mean arrival of the trees with their wire delays, and again
    # after them, because a load set after read_spef is timed wrongly until
    # the SPEF is read again.
    read_parasitics $parasitics $parasitics_source
    set ::clock_tree_built 1
    read_sdc $sdc_path
    read_parasitics $parasitics $parasitics_source

    set_propagated_clock [all_clocks]

    set clock_names {}
    foreach clock [all_clocks] {
        lappend clock_names [get_name $clock]
    }

    # ------------------------------------------------------------------------
    # Slack per interface, with the derates of the constraints
    # ------------------------------------------------------------------------

    set sides [dict create input [all_inputs -no_clocks] output [all_outputs]]
    set interfaces {}
    dict for {side ports} $sides {
        set groups {}
        foreach port $ports {
            set name [get_full_name $port]
            set group other
            dict for {interface patterns} $interface_ports {
                foreach pattern $patterns {
                    if {[string match $pattern $name]} {
                        set group $interface
                        break
                    }
                }
                if {$group ne "other"} {
                    break
                }
            }
            dict lappend groups $group $port
        }
        dict for {group members} $groups {
            foreach {check delay} {setup max hold min} {
                set direction [expr {$side eq "input" ? "-from" : "-to"}]
                set ends [find_timing_paths $direction $members -path_delay $delay \
                    -group_path_count 10000000 -endpoint_path_count 1]
                if {[llength $ends] == 0} {
                    continue
                }
                set worst 1e30
                set total 0.0
                set clocks {}
                foreach path_end $ends {
                    set slack [get_property $path_end slack]
                    set worst [expr {min($worst, $slack)}]
                    if {$slack < 0} {
                        set total [expr {$total + $slack}]
                    }
                    set clock [get_property $path_end [expr {$side eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
                    if {$clock ni {"" NULL}} {
                        dict set clocks [get_name $clock] 1
                    }
                }
                dict set interfaces $group $side $check [list [llength $ends] $worst $total [dict keys $clocks]]
            }
        }
    }

    # ------------------------------------------------------------------------
    # Slack per clock pair, with the derates of the constraints
    # ------------------------------------------------------------------------

    # Port paths are counted by interface above, so only register and macro
    # paths are left for the clock pairs.
    set_false_path -from [all_inputs -no_clocks]
    set_false_path -to [all_outputs]

    set timing {}
    set crossing_ends {}
    foreach launch $clock_names {
        foreach capture $clock_names {
            foreach {check delay} {setup max hold min} {
                set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                    -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1]
                if {[llength $ends] == 0} {
                    continue
                }
                set worst 1e30
                set total 0.0
                foreach path_end $ends {
                    set slack [get_property $path_end slack]
                    set worst [expr {min($worst, $slack)}]
                    if {$slack < 0} {
                        set total [expr {$total + $slack}]
                    }
                    if {$check eq "setup" && $launch ne $capture} {
                        dict set crossing_ends $launch $capture [$path_end pin] 1
                    }
                }
                dict set timing $launch $capture $check [list [llength $ends] $worst $total]
            }
        }
    }

    # ------------------------------------------------------------------------
    # Clock sinks
    # ------------------------------------------------------------------------

    # Insertion delay and skew are properties of the trees, so they are
    # measured without the timing derates.
    unset_timing_derate

    # The divider registers feed the generated clock roots. They are clock
    # generators on the port net, not sinks of a tree.
    set generators {}
    foreach clock [all_clocks] {
        if {[get_property $clock is_generated]} {
            foreach source [get_property $clock sources] {
                foreach pin [get_fanin -to $source -startpoints_only -flat -trace_arcs enabled] {
                    if {[get_property $pin is_port]} {
                        continue
                    }
                    dict set generators [get_full_name [get_cell -of_objects $pin]] 1
                }
            }
        }
    }

    # In shift mode the dividers keep their clock but start no tree, so
    # they are also found at the divider inputs of the clock muxes.
    foreach mux $clock_muxes {
        foreach pin [get_pins -quiet $mux/A0] {
            foreach start [get_fanin -to $pin -startpoints_only -flat] {
                if {![get_property $start is_port]} {
                    dict set generators [get_full_name [get_cell -of_objects $start]] 1
                }
            }
        }
    }

    set arrival {}
    set domain {}
    set instance_sink {}
    foreach pin [all_registers -clock_pins] {
        set instance [get_full_name [get_cell -of_objects $pin]]
        if {[dict exists $generators $instance]} {
            continue
        }
        set name [get_full_name $pin]
        set clocks {}
        foreach clock [get_property $pin clocks] {
            lappend clocks [get_name $clock]
        }
        if {[llength $clocks] == 0} {
            continue
        }
        dict set arrival $name [get_property $pin arrival_max_rise]
        dict set domain $name $clocks
        dict set instance_sink $instance $name
    }

    set trees {}
    foreach clock_name $clock_names {
        set values {}
        dict for {name clocks} $domain {
            if {$clock_name in $clocks} {
                lappend values [dict get $arrival $name]
            }
        }
        if {[llength $values] == 0} {
            dict set trees $clock_name {0 0 0 0}
            continue
        }
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set trees $clock_name [list [llength $values] $low $high $mean]
    }

    # ------------------------------------------------------------------------
    # Skew between launch and capture trees
    # ------------------------------------------------------------------------

    # Every crossing endpoint is paired with each register of the launch
    # clock in its fan-in, so every launch and capture pair of a crossing
    # path is measured, not only the worst path to the endpoint.
    set crossings {}
    dict for {launch captures} $crossing_ends {
        dict for {capture endpoints} $captures {
            set worst -1.0
            set worst_pair {}
            set counted 0
            foreach pin [dict keys $endpoints] {
                if {[get_property $pin is_port]} {
                    continue
                }
                set capture_instance [get_full_name [get_cell -of_objects $pin]]
                if {![dict exists $instance_sink $capture_instance]} {
                    continue
                }
                set capture_sink [dict get $instance_sink $capture_instance]
                if {$capture ni [dict get $domain $capture_sink]} {
                    continue
                }
                set capture_arrival [dict get $arrival $capture_sink]
                incr counted
                foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] {
                    if {[get_property $start is_port]} {
                        continue
                    }
                    set start_instance [get_full_name [get_cell -of_objects $start]]
                    if {![dict exists $instance_sink $start_instance]} {
                        continue
                    }
                    set launch_sink [dict get $instance_sink $start_instance]
                    if {$launch ni [dict get $domain $launch_sink]} {
                        continue
                    }
                    set skew [expr {abs([dict get $arrival $launch_sink] - $capture_arrival)}]
                    if {$skew > $worst} {
                        set worst $skew
                        set worst_pair [list $launch_sink $capture_sink]
                    }
                }
            }
            if {$worst >= 0} {
                dict set crossings $launch $capture [list $counted $worst {*}$worst_pair]
            }
        }
    }

    # ------------------------------------------------------------------------
    # Result
    # ------------------------------------------------------------------------

    set handle [open $result_path w]
    puts $handle [list parasitics $parasitics_source clocks $clock_names \
        trees $trees crossings $crossings timing $timing interfaces $interfaces]
    close $handle
}

if {[info exists ::env(CLOCK_CORNER)]} {
    measure_corner $::env(CLOCK_CORNER) $::env(CLOCK_SESSION_SDC) $::env(CLOCK_RESULT)
    exit 0
}

# ============================================================================
# Every corner
# ============================================================================

if {![file exists $odb_path]} {
    fail "database not found: $odb_path"
}
file mkdir $work_dir
set openroad [auto_execok openroad]
if {$openroad eq ""} {
    fail "openroad not found"
}

if {$summary_path ne "" && ($run_name eq "" || $commit eq "")} {
    fail "a timing summary needs CLOCK_RUN and CLOCK_COMMIT"
}
set modes [list func $sdc_path shift $shift_sdc]

set all_results {}
foreach {mode mode_sdc} $modes {
    foreach corner $corners {
        set result_path $work_dir/${mode}_$corner.result
        set log_path    $work_dir/${mode}_$corner.log
        file delete -force $result_path
        set ::env(CLOCK_CORNER) $corner
        set ::env(CLOCK_SESSION_SDC) $mode_sdc
        set ::env(CLOCK_RESULT) $result_path
        set status [catch {
            exec {*}$openroad -no_init -no_splash -exit [file normalize [info script]] > $log_path 2>@1
        }]
        unset ::env(CLOCK_CORNER)
        if {$status || ![file exists $result_path]} {
            set reason [exec tail -3 $log_path]
            fail "corner $corner of mode $mode could not be measured, see $log_path\n$reason"
        }
        set handle [open $result_path]
        dict set all_results $mode $corner [read $handle]
        close $handle
    }
}
# ----------------------------------------------------------------------------
# Tables of one corner
# ----------------------------------------------------------------------------

proc slack_figures {checks} {
    set count 0
    set figures ""
    foreach check {setup hold} {
        if {[dict exists $checks $check]} {
            lassign [dict get $checks $check] ends worst total
            set count [expr {max($count, $ends)}]
            append figures [format " %10.3f %10.3f" $worst $total]
        } else {
            append figures [format " %10s %10s" - -]
        }
    }
    return [format "%9d%s" $count $figures]
}

proc corner_lines {result} {
    set lines {}
    lappend lines [format "  %-10s %7s %9s %9s %9s %9s" clock sinks "min (ns)" "max (ns)" "mean (ns)" "skew (ns)"]
    dict for {clock tree} [dict get $result trees] {
        lassign $tree count low high mean
        if {$count == 0} {
            lappend lines [format "  %-10s %7d %9s %9s %9s %9s" $clock 0 - - - -]
        } else {
            lappend lines [format "  %-10s %7d %9.3f %9.3f %9.3f %9.3f" $clock $count $low $high $mean \
                [expr {$high - $low}]]
        }
    }

    if {[dict size [dict get $result crossings]]} {
        lappend lines ""
        lappend lines [format "  %-10s %-10s %9s %9s  %s" launch capture endpoints "skew (ns)" "worst launch / capture"]
        dict for {launch captures} [dict get $result crossings] {
            dict for {capture crossing} $captures {
                lassign $crossing count skew launch_pin capture_pin
                lappend lines [format "  %-10s %-10s %9d %9.3f  %s / %s" \
                    $launch $capture $count $skew $launch_pin $capture_pin]
            }
        }
    }

    lappend lines ""
    lappend lines [format "  %-10s %-10s %9s %10s %10s %10s %10s" launch capture endpoints \
        "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    dict for {launch captures} [dict get $result timing] {
        dict for {capture checks} $captures {
            lappend lines [format "  %-10s %-10s %s" $launch $capture [slack_figures $checks]]
        }
    }

    lappend lines ""
    lappend lines [format "  %-10s %-10s %9s %10s %10s %10s %10s  %s" interface side endpoints \
        "setup WNS" "setup TNS" "hold WNS" "hold TNS" clock]
    set interfaces [dict get $result interfaces]
    foreach interface [concat [dict keys $::interface_ports] other] {
        if {![dict exists $interfaces $interface]} {
            continue
        }
        dict for {side checks} [dict get $interfaces $interface] {
            set clocks {}
            dict for {check figures} $checks {
                foreach clock [lindex $figures 3] {
                    if {$clock ni $clocks} {
                        lappend clocks $clock
                    }
                }
            }
            lappend lines [format "  %-10s %-10s %s  %s" $interface $side [slack_figures $checks] \
                [join [lsort $clocks] ", "]]
        }
    }
    return $lines
}

set notes {}
lappend notes "Arrivals are late rise arrivals from the clk_core pin, without derates."
lappend notes "The skew of a clock pair is the largest difference between the arrival at"
lappend notes "a capture register and at any launch register in its fan-in. Slack is in"
lappend notes "ns with the derates of the constraints, worst slack and total negative slack"
lappend notes "over the endpoints. Clock pairs count register and macro paths, and port"
lappend notes "paths are counted by interface."

# ----------------------------------------------------------------------------
# Report and verdict
# ----------------------------------------------------------------------------

set lines {}
set failures {}
lappend lines "Clock trees of [file tail $odb_path], modes func ([file tail $sdc_path]) and shift ([file tail $shift_sdc])"
lappend lines ""
lappend lines {*}$notes
lappend lines [format "Limits: insertion delay %.2f ns in both modes, skew %.2f ns in func mode." $max_insertion $max_skew]

dict for {mode corner_results} $all_results {
    dict for {corner result} $corner_results {
        lappend lines ""
        lappend lines "Mode $mode, corner $corner, parasitics [dict get $result parasitics]"
        lappend lines ""
        lappend lines {*}[corner_lines $result]

        dict for {clock tree} [dict get $result trees] {
            lassign $tree count low high mean
            if {$count == 0} {
                lappend failures "$mode $corner: $clock reaches no flip-flop or macro"
                continue
            }
            set skew [expr {$high - $low}]
            if {$high > $max_insertion} {
                lappend failures [format "%s %s: %s insertion delay %.3f ns exceeds %.2f ns" \
                    $mode $corner $clock $high $max_insertion]
            }
            if {$mode eq "func" && $skew > $max_skew} {
                lappend failures [format "%s %s: %s skew %.3f ns exceeds %.2f ns" \
                    $mode $corner $clock $skew $max_skew]
            }
        }
        if {$mode ne "func"} {
            continue
        }
        dict for {launch captures} [dict get $result crossings] {
            dict for {capture crossing} $captures {
                set skew [lindex $crossing 1]
                if {$skew > $max_skew} {
                    lappend failures [format "%s %s: skew %.3f ns from %s to %s exceeds %.2f ns" \
                        $mode $corner $skew $launch $capture $max_skew]
                }
            }
        }
    }
}

lappend lines ""
foreach failure $failures {
    lappend lines "clock_report: FAIL: $failure"
}
if {[llength $failures] == 0} {
    lappend lines "clock_report: PASS"
}

file mkdir [file dirname $report_path]
set handle [open $report_path w]
foreach line $lines {
    puts $line
    puts $handle $line
}
close $handle

# ----------------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------------

if {$summary_path ne ""} {
    set handle [open $summary_path w]
    puts $handle "dmt_ec timing summary"
    puts $handle ""
    puts $handle "Generated by scripts/clock_report.tcl from run $run_name, commit $commit,"
    puts $handle "database [file tail $odb_path]. Not to be edited by hand."
    puts $handle ""
    puts $handle [join $notes \n]
    dict for {mode corner_results} $all_results {
        dict for {corner result} $corner_results {
            puts $handle ""
            puts $handle "Mode $mode, corner $corner, parasitics [file tail [dict get $result parasitics]]"
            puts $handle ""
            puts $handle [join [corner_lines $result] \n]
        }
    }
    close $handle
    puts "clock_report: timing summary written to $summary_path"
}

exit [expr {[llength $failures] ? 1 : 0}]
