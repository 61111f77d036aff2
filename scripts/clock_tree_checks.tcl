# ============================================================================
# clock_tree_checks.tcl : clock slew, tree balance and port registers
# ============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# A session that can't run stops the check with status 2, a missed limit
# with status 1
proc give_up {message} {
    puts "clock_tree_checks: ERROR: $message"
    exit 2
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set odb_path    [setting CHECK_ODB build/flow/clock_tree.odb]
set work_dir    [setting CHECK_WORK build/checks/clock_tree_checks]
set report_path [setting CHECK_REPORT $work_dir/clock_tree_checks.txt]

# Mode, corner and what each session measures. The insertion limit holds
# in both modes, and the skew limit for the functional clocks. In shift
# mode the test clock reaches clk_half and clk_qtr through the clock muxes,
# and its spread over the three trees is reported without a limit.
set sessions {
    func  slow    {timing window trees}
    func  fast    {timing window trees}
    func  typical {slew}
    shift slow    {timing window trees}
    shift fast    {timing window trees}
}
set mode_sdc {
    func  constraints/dmt_ec_func.sdc
    shift constraints/dmt_ec_shift.sdc
}

# Sign-off limits, in ns
set max_insertion   3.0
set max_skew        0.6
set max_clock_slew  0.150
set window_floor    0.5
set window_fraction 0.03
set window_plain    0.3

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set kit [interp create]
$kit eval [list source flow/setup.tcl]
foreach name {corner_libs typical_libs platform_dir core_delay_cell half_mux_cell qtr_mux_cell} {
    set $name [$kit eval [list set $name]]
}
interp delete $kit
dict set corner_libs typical $typical_libs

# ============================================================================
# One mode and corner, in a session of its own
# ============================================================================

# Clock sinks below a net, through tree buffers and clock gates. The clock
# muxes end a domain, and the tree builder's dummy loads have no output.
proc domain_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1"} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[domain_sinks [$output getNet]]
                }
            }
        } elseif {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq $iterm} {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

proc midway {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc measure_session {mode corner tasks result_path} {
    global odb_path mode_sdc corner_libs platform_dir
    global core_delay_cell half_mux_cell qtr_mux_cell

    if {![file exists $odb_path]} {
        give_up "database not found: $odb_path"
    }
    read_db $odb_path
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }
    set ::clock_tree_built 1
    read_sdc [dict get $mode_sdc $mode]
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set_propagated_clock [all_clocks]

    set block [ord::get_db_block]
    set domains [dict create]
    foreach {domain cell} [list core $core_delay_cell half $half_mux_cell qtr $qtr_mux_cell] {
        set net [[[$block findInst $cell] findITerm X] getNet]
        dict set domains $domain [domain_sinks $net]
    }
    set result [dict create mode $mode corner $corner]

    # ------------------------------------------------------------------------
    # Slack per capturing clock
    # ------------------------------------------------------------------------

    if {"timing" in $tasks} {
        foreach clock [all_clocks] {
            set name [get_name $clock]
            foreach {check delay} {setup max hold min} {
                set worst 1e30
                set total 0.0
                foreach path_end [find_timing_paths -to $clock -path_delay $delay \
                        -group_path_count 1000000 -endpoint_path_count 1] {
                    set slack [get_property $path_end slack]
                    set worst [expr {min($worst, $slack)}]
                    if {$slack < 0} {
                        set total [expr {$total + $slack}]
                    }
                }
                dict set result timing $name $check [list $worst $total]
            }
        }
    }

    # ------------------------------------------------------------------------
    # Registers on port paths against the mean arrival
    # ------------------------------------------------------------------------

    # Arrivals are midway between early and late with the derates of the
    # mode, as the port budgets count them.
    # The divider registers sit on the clk_core pin ahead of every tree, as
    # clock generators. scan_en reaches them in shift mode, so only tree
    # sinks are held to the window.
    if {"window" in $tasks} {
        set tree_sinks [dict create]
        foreach name [concat {*}[dict values $domains]] {
            dict set tree_sinks $name 1
        }
        set registers [dict create]
        # scan_mode selects the clocks ahead of the reference pin of the
        # port budgets, and a path search from it never ends in OpenSTA
        set inputs [lsearch -all -inline -not -exact [all_inputs -no_clocks] [get_ports scan_mode]]
        foreach path_end [find_timing_paths -from $inputs -path_delay max \
                -group_path_count 1000000 -endpoint_path_count 1] {
            set clock [get_property $path_end endpoint_clock]
            set pin [get_property $path_end endpoint]
            if {$clock in {"" NULL} || [get_property $pin is_port]} {
                continue
            }
            set inst [get_full_name [get_cells -of_objects $pin]]
            dict set registers [get_name $clock] $inst 1
        }
        foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [get_full_name [get_cells -of_objects $pin]]
            set clock_pin [get_pins -quiet $inst/CLK]
            if {$clock_pin eq ""} {
                continue
            }
            foreach clock [get_property $clock_pin clocks] {
                dict set registers [get_name $clock] $inst 1
            }
        }
        dict for {clock instances} $registers {
            set mean [mean_clock_arrival $clock]
            set worst 0.0
            set worst_inst ""
            foreach inst [dict keys $instances] {
                set clock_pin [get_pins -quiet $inst/CLK]
                if {$clock_pin eq "" || ![dict exists $tree_sinks $inst/CLK]} {
                    continue
                }
                set offset [expr {[midway $clock_pin] - $mean}]
                if {abs($offset) > abs($worst)} {
                    set worst $offset
                    set worst_inst $inst
                }
            }
            set period [get_property [get_clocks $clock] period]
            dict set result window $clock [list [dict size $instances] $mean $worst $worst_inst $period]
        }
    }

    # ------------------------------------------------------------------------
    # Insertion delay per domain, without derates
    # ------------------------------------------------------------------------

    if {"trees" in $tasks} {
        unset_timing_derate
        dict for {domain sinks} $domains {
            set values {}
            foreach name $sinks {
                set pin [get_pins $name]
                if {[llength [get_property $pin clocks]] == 0} {
                    continue
                }
                lappend values [get_property $pin arrival_max_rise]
            }
            if {[llength $values] == 0} {
                dict set result trees $domain {0 0 0 0}
                continue
            }
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            dict set result trees $domain [list [llength $values] \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
        }
    }

    # ------------------------------------------------------------------------
    # Clock pin slew
    # ------------------------------------------------------------------------

    if {"slew" in $tasks} {
        set groups [dict create registers {} gates {}]
        dict for {domain sinks} $domains {
            dict lappend groups registers {*}$sinks
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
                dict lappend groups gates "[$inst getName]/CLK"
            }
        }
        dict for {group pins} $groups {
            set worst 0.0
            set worst_pin ""
            foreach name $pins {
                set pin [get_pins $name]
                set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin $name
                }
            }
            dict set result slew $group [list [llength $pins] $worst $worst_pin]
        }
    }

    set handle [open $result_path w]
    puts $handle $result
    close $handle
}

if {[info exists ::env(CHECK_SESSION)]} {
    lassign $::env(CHECK_SESSION) mode corner tasks
    measure_session $mode $corner $tasks $::env(CHECK_RESULT)
    exit 0
}

# ============================================================================
# Every session
# ============================================================================

if {![file exists $odb_path]} {
    give_up "database not found: $odb_path"
}
file mkdir $work_dir
set openroad [auto_execok openroad]
if {$openroad eq ""} {
    give_up "openroad not found"
}

set results {}
foreach {mode corner tasks} $sessions {
    set result_path $work_dir/${mode}_$corner.result
    set log_path    $work_dir/${mode}_$corner.log
    file delete -force $result_path
    set ::env(CHECK_SESSION) [list $mode $corner $tasks]
    set ::env(CHECK_RESULT) $result_path
    set status [catch {
        exec {*}$openroad -no_init -no_splash -exit [file normalize [info script]] > $log_path 2>@1
    }]
    unset ::env(CHECK_SESSION)
    if {$status || ![file exists $result_path]} {
        give_up "$mode $corner could not be measured, see $log_path: [exec tail -3 $log_path]"
    }
    set handle [open $result_path]
    lappend results [read $handle]
    close $handle
}

# ----------------------------------------------------------------------------
# Report and verdict
# ----------------------------------------------------------------------------

set lines {}
set failures {}
lappend lines "Clock tree checks of [file tail $odb_path], placement parasitics, one corner a session"

foreach result $results {
    set mode   [dict get $result mode]
    set corner [dict get $result corner]
    lappend lines "" "Mode $mode, corner $corner" ""

    if {[dict exists $result trees]} {
        lappend lines [format "  %-8s %7s %9s %9s %9s %9s" domain sinks "min (ns)" "max (ns)" "mean (ns)" "skew (ns)"]
        set lowest 1e30
        set highest -1e30
        dict for {domain tree} [dict get $result trees] {
            lassign $tree count low high mean
            if {$count == 0} {
                lappend failures "$mode $corner: domain $domain has no clocked sink"
                continue
            }
            set lowest  [expr {min($lowest, $low)}]
            set highest [expr {max($highest, $high)}]
            lappend lines [format "  %-8s %7d %9.3f %9.3f %9.3f %9.3f" $domain $count $low $high $mean [expr {$high - $low}]]
            if {$high > $max_insertion} {
                lappend failures [format "%s %s: %s insertion %.3f ns over %.1f ns" $mode $corner $domain $high $max_insertion]
            }
        }
        set spread [expr {$highest - $lowest}]
        lappend lines [format "  %-8s %7s %9.3f %9.3f %9s %9.3f" all "" $lowest $highest "" $spread]
        if {$mode eq "func" && $spread > $max_skew} {
            lappend failures [format "%s %s: skew across domains %.3f ns over %.1f ns" $mode $corner $spread $max_skew]
        }
        lappend lines ""
    }

    if {[dict exists $result timing]} {
        lappend lines [format "  %-10s %10s %10s %10s %10s" clock "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
        dict for {clock checks} [dict get $result timing] {
            lassign [dict get $checks setup] setup_worst setup_total
            lassign [dict get $checks hold] hold_worst hold_total
            lappend lines [format "  %-10s %10.3f %10.3f %10.3f %10.3f" $clock $setup_worst $setup_total $hold_worst $hold_total]
            foreach {check worst} [list setup $setup_worst hold $hold_worst] {
                if {$worst < 0} {
                    lappend failures [format "%s %s: %s %s slack %.3f ns" $mode $corner $clock $check $worst]
                }
            }
        }
        lappend lines ""
    }

    # The limit with macros is 3% of the period or 0.5 ns, whichever is
    # larger. The plain 0.3 ns figure is shown for comparison.
    if {[dict exists $result window]} {
        lappend lines [format "  %-10s %9s %9s %11s %9s  %s" clock registers "mean (ns)" "offset (ns)" "limit" "worst register"]
        dict for {clock window} [dict get $result window] {
            lassign $window count mean offset inst period
            set limit [expr {max($window_floor, $window_fraction * $period)}]
            set flag [expr {abs($offset) > $window_plain ? " (over 0.3)" : ""}]
            lappend lines [format "  %-10s %9d %9.3f %11.3f %9.3f  %s%s" $clock $count $mean $offset $limit $inst $flag]
            if {abs($offset) > $limit} {
                lappend failures [format "%s %s: %s port register %s %.3f ns from the mean" $mode $corner $clock $inst $offset]
            }
        }
        lappend lines ""
    }

    if {[dict exists $result slew]} {
        lappend lines [format "  %-10s %7s %10s  %s" "clock pins" count "slew (ps)" "worst pin"]
        dict for {group figures} [dict get $result slew] {
            lassign $figures count worst pin
            lappend lines [format "  %-10s %7d %10.1f  %s" $group $count [expr {$worst * 1000}] $pin]
            if {$worst > $max_clock_slew} {
                lappend failures [format "%s %s: clock pin slew %.1f ps at %s" $mode $corner [expr {$worst * 1000}] $pin]
            }
        }
    }
}

lappend lines ""
foreach failure $failures {
    lappend lines "clock_tree_checks: FAIL: $failure"
}
if {[llength $failures] == 0} {
    lappend lines "clock_tree_checks: PASS"
}

file mkdir [file dirname $report_path]
set handle [open $report_path w]
foreach line $lines {
    puts $line
    puts $handle $line
}
close $handle

exit [expr {[llength $failures] ? 1 : 0}]
