# ============================================================================
# reset_timing.tcl : timing of reset assertion through clear and set pins
# ============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "reset_timing: FAIL: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set odb_path    [setting RESET_TIMING_ODB build/flow/final.odb]
set sdc_path    [setting RESET_TIMING_SDC constraints/dmt_ec_func.sdc]
set corners     [setting RESET_TIMING_CORNERS {slow fast}]
set parasitics  [setting RESET_TIMING_PARASITICS spef]
set work_dir    [setting RESET_TIMING_WORK build/checks/reset_timing]
set report_path [setting RESET_TIMING_REPORT $work_dir/reset_timing.txt]
set table_rows  [setting RESET_TIMING_ROWS 5]

# The flow writes the parasitics of each stage beside its database, as
# final_slow.spef next to final.odb.
proc corner_spef {corner} {
    set default [file rootname $::odb_path]_$corner.spef
    return [setting RESET_TIMING_SPEF_[string toupper $corner] $default]
}

# ----------------------------------------------------------------------------
# Reset registers
# ----------------------------------------------------------------------------

# Level and assertion edge of each reset register, in clk_core edges from
# the aligned edge. The rst_n synchronizer asserts at least two edges
# ahead of the first domain reset register. A register that drives a
# clear or set pin and is not listed is judged wherever its paths end.
set reset_registers {
    u_clock_reset.sync_rst_n*       system    -2
    u_clock_reset.sys_half_held_q*  system     0
    u_clock_reset.sys_core_held_q*  system     1
    u_clock_reset.dp_half_held_q*   datapath   0
    u_clock_reset.dp_qtr_held_q*    datapath   0
    datapath_reset*                 datapath   0
    u_clock_reset.dp_core_held_q*   datapath   1
}

# ----------------------------------------------------------------------------
# Endpoint groups
# ----------------------------------------------------------------------------

set group_titles {
    ports    "output ports cln_*, tone_ready, s_axi_*"
    stores   "coefficient store inputs"
    system   "registers that run through a datapath reset"
    datapath "datapath registers, macros and clock gates"
    scan     "scan_out"
}

# Output ports must meet setup and hold in one cycle of their clock,
# because the neighbors sample them at every edge. scan_out is reported
# and not judged, because in func mode it carries the last register of
# each chain, which nothing outside reads, and shift mode times it.
set port_patterns {cln_* tone_ready s_axi_*}
set scan_patterns {scan_out*}

# Coefficient store inputs must meet setup and hold, because the stores
# keep their coefficients through both resets and a bad request can
# corrupt them. The wrappers are listed, each with the name that
# synthesis gives its read data register, the name of the net it drives
# at the top level.
set store_wrappers {
    u_coef0  coef0_rdata*
    u_coef1  coef1_rdata*
}

# Registers that run through a datapath reset must meet setup and hold on
# paths from the datapath reset registers, which assert while they run.
# On paths from a system reset register they are exempt when the netlist
# shows that a system reset register asserting no later holds them, so
# that what they capture is never seen. A register with a clear or set
# pin belongs here when all the registers that drive that pin are system
# reset registers, whatever its name. A register without one is placed by
# name, and two such output registers carry the names of their top-level
# nets.
#
# Every other endpoint is a datapath endpoint, reported and not judged.
# Each is held in reset by the datapath or system reset that the
# assertion starts, is cleared through its data pin by the clk_core
# datapath clear from the start of phase 1, or has no reset and is
# reloaded after the release before it is read, and the testbench's
# restart, reset and align runs check the outputs bit by bit after each
# reset.
set system_units   {u_regs.* u_counters.* u_coef_port.* u_clock_reset.* u_phase_*}
set system_outputs {host_rdata* host_wdata*}

# ----------------------------------------------------------------------------
# Store multicycle
# ----------------------------------------------------------------------------

# Paths from the clk_core system reset register through a clear pin into
# the coefficient stores get two cycles for setup, with hold kept at the
# launch edge. That register asserts only at the start of phase 1, and
# the first capture edge after it ends the phase 1 slot, the engine's pass
# read, in which the coefficient port drives the write flag as the
# constant 0. A late change can therefore reach only a read for a unit
# that is in reset, and the write requests of the phase 2 and phase 3
# slots are captured 2 and 3 cycles after the assertion. The clk_core
# datapath registers that feed the coefficient port are cleared through
# their data pins, so no path from the datapath resets reaches the stores
# through a clear pin, and any that did would have one cycle.
set store_multicycle_from {u_clock_reset.sys_core_held_q*}

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set kit [interp create]
$kit eval [list source flow/setup.tcl]
set corner_libs  [$kit eval {set corner_libs}]
set platform_dir [$kit eval {set platform_dir}]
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

# Path ends of one search, without the recovery and removal checks at the
# clear and set pins themselves. Those are the release, which sign-off times.
proc assertion_ends {args} {
    set ends {}
    foreach path_end [find_timing_paths {*}$args -group_path_count 10000000 -endpoint_path_count 1] {
        if {[$path_end check_role] ni {recovery removal}} {
            lappend ends $path_end
        }
    }
    return $ends
}

proc matches_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Level and edge of a reset register, empty for any other register
proc reset_register {instance} {
    foreach {pattern level edge} $::reset_registers {
        if {[string match $pattern $instance]} {
            return [list $level $edge]
        }
    }
    return {}
}

# Registers and ports that drive the clear and set pins of an instance,
# directly or through the clear and set arcs of registers before it
proc reset_sources {instance} {
    if {[dict exists $::reset_sources_of $instance]} {
        return [dict get $::reset_sources_of $instance]
    }
    dict set ::reset_sources_of $instance {}
    set sources {}
    if {[dict exists $::direct_sources_of $instance]} {
        foreach source [dict keys [dict get $::direct_sources_of $instance]] {
            lappend sources $source {*}[reset_sources $source]
        }
    }
    dict set ::reset_sources_of $instance [lsort -unique $sources]
    return [dict get $::reset_sources_of $instance]
}

# Registers clocked by a clock gate, through any buffers after it. A load
# that is neither a register nor a buffer is returned as an empty name.
proc gated_registers {gate} {
    set sinks {}
    set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $gate/GCLK]] -filter "direction == input"]
    while {[llength $loads]} {
        set next {}
        foreach load $loads {
            set cell [get_cells -of_objects $load]
            set name [get_full_name $cell]
            set outputs [get_pins -of_objects $cell -filter "direction == output"]
            if {[dict exists $::registers $name]} {
                lappend sinks $name
            } elseif {[llength $outputs] == 1 && [llength [get_pins -of_objects $cell -filter "direction == input"]] == 1} {
                lappend next {*}[get_pins -quiet -of_objects [get_nets -of_objects $outputs] -filter "direction == input"]
            } else {
                lappend sinks {}
            }
        }
        set loads $next
    }
    return $sinks
}

# A register stays in reset over the capture edge of a late path, so that
# what it captures is never seen, when the launching register drives its
# clear, or when a register that drives its clear asserts at the same or
# an earlier edge on every source that asserts the launching one.
proc cleared_by {launcher instance} {
    set sources [reset_sources $instance]
    if {$launcher in $sources} {
        return 1
    }

    # A clock gate has no reset of its own. A late enable can only add or
    # drop an edge at the registers behind it, which is harmless when the
    # same assertion holds every one of them.
    if {[llength $sources] == 0 && [llength [get_pins -quiet $instance/GCLK]]} {
        set sinks [gated_registers $instance]
        if {[llength $sinks] == 0 || "" in $sinks} {
            return 0
        }
        foreach sink $sinks {
            if {![cleared_by $launcher $sink]} {
                return 0
            }
        }
        return 1
    }

    set launch [reset_register $launcher]
    if {$launch eq ""} {
        return 0
    }
    lassign $launch launch_level launch_edge
    foreach source $sources {
        set own [reset_register $source]
        if {$own eq ""} {
            continue
        }
        lassign $own level edge
        if {$edge <= $launch_edge && ($level eq "datapath" || $launch_level eq "system")} {
            return 1
        }
    }
    return 0
}

proc is_system {instance} {
    if {[dict exists $::direct_sources_of $instance]} {
        foreach source [dict keys [dict get $::direct_sources_of $instance]] {
            set own [reset_register $source]
            if {$own eq "" || [lindex $own 0] ne "system"} {
                return 0
            }
        }
        return 1
    }
    return [matches_any [concat $::system_units $::system_outputs] $instance]
}

proc endpoint_group {pin} {
    set name [get_full_name $pin]
    if {[dict exists $::group_of $name]} {
        return [dict get $::group_of $name]
    }
    if {[get_property $pin is_port]} {
        set group [expr {[matches_any $::scan_patterns $name] ? "scan" : "ports"}]
    } else {
        set instance [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $::store_cells $instance]} {
            set group stores
        } elseif {[is_system $instance]} {
            set group system
        } else {
            set group datapath
        }
    }
    dict set ::group_of $name $group
    return $group
}

proc endpoint_instance {pin} {
    if {[get_property $pin is_port]} {
        return [get_full_name $pin]
    }
    return [get_full_name [get_cells -of_objects $pin]]
}

proc clock_name {clock} {
    if {$clock in {"" NULL}} {
        return none
    }
    return [get_name $clock]
}

if {[info exists ::env(RESET_TIMING_CORNER)]} {
    set corner       $::env(RESET_TIMING_CORNER)
    set section_path $::env(RESET_TIMING_SECTION)
    set result_path  $::env(RESET_TIMING_RESULT)
    set_thread_count 4

    # ------------------------------------------------------------------------
    # Design, libraries and parasitics
    # ------------------------------------------------------------------------

    read_db $odb_path
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }

    set unannotated -
    switch -- $parasitics {
        spef {
            # Parasitics are read before the constraints, so that
            # at_mean_arrival takes the mean arrival of the extracted trees,
            # and again after them, because a load set after read_spef is
            # timed wrongly until the SPEF is read again.
            set parasitics_source [corner_spef $corner]
            read_parasitics spef $parasitics_source
            set ::clock_tree_built 1
            read_sdc $sdc_path
            read_parasitics spef $parasitics_source
            set_propagated_clock [all_clocks]

            # Drivers without loads, such as the unused address bits, have
            # no parasitics and are left out.
            sta::redirect_string_begin
            report_parasitic_annotation -report_unannotated
            set annotation [sta::redirect_string_end]
            if {![regexp {Found \d+ unannotated drivers\.\n((?:\s+\S+\n)*)Found (\d+) partially} \
                    $annotation -> drivers partial]} {
                fail "report_parasitic_annotation not understood:\n$annotation"
            }
            set loaded {}
            set unloaded 0
            foreach name $drivers {
                if {[llength [get_ports -quiet $name]]} {
                    set net [get_nets -quiet $name]
                } else {
                    set net [get_nets -quiet -of_objects [get_pins $name]]
                }
                if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
                    lappend loaded $name
                } else {
                    incr unloaded
                }
            }
            if {[llength $loaded] || $partial} {
                fail "parasitics missing on [llength $loaded] loaded drivers and partly on $partial:\
                    [lrange $loaded 0 9]"
            }
            set unannotated "none, $unloaded drivers without loads"
        }
        placement {
            # Placed database, with ideal clocks
            source $platform_dir/setRC.tcl
            read_sdc $sdc_path
            read_parasitics placement {}
            set parasitics_source "placement estimate"
        }
    }
    set failures {}

    # ------------------------------------------------------------------------
    # Reset sources from the netlist
    # ------------------------------------------------------------------------

    set async_pins [all_registers -async_pins]
    if {[llength $async_pins] == 0} {
        fail "no clear or set pins in $odb_path"
    }
    set async_pin_names {}
    foreach pin $async_pins {
        dict set async_pin_names [get_full_name $pin] 1
    }

    # A clear or set pin tied off is its own start point and is skipped
    set launchers {}
    foreach start [get_fanin -to $async_pins -startpoints_only -flat -trace_arcs enabled] {
        if {[get_property $start is_port] || [dict exists $async_pin_names [get_full_name $start]]} {
            continue
        }
        set cell [get_cells -of_objects $start]
        dict set launchers [get_full_name $cell] $cell
    }
    if {[dict size $launchers] == 0} {
        fail "no register drives a clear or set pin in $odb_path"
    }

    # The registers and ports that drive each clear or set pin are found
    # through the netlist, because a false path would hide them from the
    # timer.
    set direct_sources_of {}
    set reset_sources_of {}
    set reset_cells {}
    dict for {name cell} $launchers {
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        foreach pin [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled] {
            if {[dict exists $async_pin_names [get_full_name $pin]]} {
                set target [get_cells -of_objects $pin]
                set instance [get_full_name $target]
                dict set reset_cells $instance $target
                if {$instance ne $name} {
                    dict set direct_sources_of $instance $name 1
                }
            }
        }
    }
    set reaching_ports {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        foreach pin [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled] {
            if {[dict exists $async_pin_names [get_full_name $pin]]} {
                dict incr reaching_ports $name
                dict set direct_sources_of [get_full_name [get_cells -of_objects $pin]] $name 1
            }
        }
    }

    set launcher_rows {}
    dict for {name cell} $launchers {
        set own [reset_register $name]
        if {$own eq ""} {
            set own {unlisted -}
        }
        lappend launcher_rows [format "  %-44s %-9s %4s" $name {*}$own]
    }

    # ------------------------------------------------------------------------
    # Endpoint groups
    # ------------------------------------------------------------------------

    set group_of {}
    set endpoint_family {}
    set families {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        if {![matches_any [concat $port_patterns $scan_patterns] $name]} {
            fail "output port $name is in no endpoint group"
        }
    }
    foreach pattern [concat $port_patterns $scan_patterns] {
        set ports [get_ports -quiet $pattern -filter "direction == output"]
        if {[llength $ports] == 0} {
            fail "no output port matches $pattern"
        }
        if {$pattern in $port_patterns} {
            lappend families $pattern
            foreach port $ports {
                dict set endpoint_family [get_full_name $port] $pattern
            }
        }
    }

    set registers {}
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] $cell
    }
    set store_cells {}
    foreach {wrapper read_data} $store_wrappers {
        set macro [get_cells -quiet $wrapper.u_ram]
        if {[llength $macro] != 1} {
            fail "no macro $wrapper.u_ram"
        }
        dict set store_cells [get_full_name $macro] $macro
        set gate_pins [get_pins -quiet $wrapper.u_clock_gate.*/GATE]
        if {[llength $gate_pins] != 1} {
            fail "$wrapper has [llength $gate_pins] clock gate enables, not one"
        }
        dict set store_cells [get_full_name [get_cells -of_objects $gate_pins]] [get_cells -of_objects $gate_pins]
        dict set endpoint_family [get_full_name $gate_pins] "$wrapper clock gate"
        lappend families "$wrapper clock gate"
        foreach pattern [list $wrapper.* $read_data] {
            set count 0
            dict for {name cell} $registers {
                if {[string match $pattern $name]} {
                    dict set store_cells $name $cell
                    incr count
                }
            }
            if {$count == 0} {
                fail "no register matches $pattern"
            }
        }
    }
    foreach pattern $system_outputs {
        if {![llength [lsearch -all -inline -glob [dict keys $registers] $pattern]]} {
            lappend failures "$corner: no register matches the system output $pattern"
        }
    }

    # Endpoints that a path through a clear or set pin must reach: the
    # fanout of every register that a reset register or port clears
    set cleared_outputs [get_pins -of_objects [dict values $reset_cells] -filter "direction == output"]
    set expected {}
    foreach pin [get_fanout -from $cleared_outputs -endpoints_only -flat -trace_arcs enabled] {
        if {![dict exists $async_pin_names [get_full_name $pin]]} {
            dict incr expected [endpoint_group $pin]
        }
    }

    # ------------------------------------------------------------------------
    # Store multicycle
    # ------------------------------------------------------------------------

    set multicycle_cells {}
    foreach pattern $store_multicycle_from {
        set matched 0
        dict for {name cell} $registers {
            if {[string match $pattern $name]} {
                lappend multicycle_cells $cell
                incr matched
            }
        }
        if {$matched == 0} {
            lappend failures "$corner: no register matches $pattern, so the store multicycle is not set from it"
        }
    }
    set multicycle_names [lmap cell $multicycle_cells {get_full_name $cell}]
    if {[llength $multicycle_cells]} {
        set_multicycle_path -setup 2 -from $multicycle_cells -through $async_pins -to [dict values $store_cells]
        set_multicycle_path -hold 1 -from $multicycle_cells -through $async_pins -to [dict values $store_cells]
    }

    # ------------------------------------------------------------------------
    # Paths through the clear and set pins
    # ------------------------------------------------------------------------

    # OpenSTA leaves the clear and preset arcs of a register out of the
    # search by default, so no path goes on through a clear or set pin and
    # only the recovery and removal checks there are timed. The search
    # with the arcs off must therefore find nothing beyond those checks.
    set ends_without_arcs [llength [assertion_ends -through $async_pins -path_delay min_max]]
    if {$ends_without_arcs} {
        lappend failures "$corner: $ends_without_arcs path ends pass a clear or set pin with the arcs off"
    }

    # One search for each launching register, because the worst path into
    # an endpoint may come from a register that is exempt there and hide a
    # violation from another. Path ends live only until the next search,
    # so each is reduced to its figures at once.
    set ::sta_preset_clear_arcs_enabled 1
    set worst {}
    set endpoint_pins {}
    dict for {launcher cell} $launchers {
        foreach path_end [assertion_ends -from $cell -through $async_pins -path_delay min_max] {
            set pin [get_property $path_end endpoint]
            set endpoint [get_full_name $pin]
            set check [expr {[$path_end min_max] eq "max" ? "setup" : "hold"}]
            set slack [get_property $path_end slack]
            set key [list $endpoint $check $launcher]
            if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $slack [get_full_name [get_property $path_end startpoint]] \
                    [clock_name [get_property $path_end startpoint_clock]] \
                    [clock_name [get_property $path_end endpoint_clock]]]
            }
            dict set endpoint_pins $endpoint $pin
        }
    }

    # ------------------------------------------------------------------------
    # Verdicts
    # ------------------------------------------------------------------------

    set records {}
    set violations {}
    set reached {}
    dict for {key figures} $worst {
        lassign $key endpoint check launcher
        lassign $figures slack start launch_clock capture_clock
        set pin [dict get $endpoint_pins $endpoint]
        set group [endpoint_group $pin]
        set instance [endpoint_instance $pin]
        set cleared 0
        switch -- $group {
            ports - stores {
                set verdict judged
            }
            system {
                set launch [reset_register $launcher]
                set verdict judged
                if {[lindex $launch 0] eq "system" && [cleared_by $launcher $instance]} {
                    set verdict exempt
                    set cleared 1
                }
            }
            datapath {
                set verdict reported
                set cleared [cleared_by $launcher $instance]
            }
            scan {
                set verdict reported
            }
        }
        lappend records [list $group $check $verdict $endpoint $slack $launcher $cleared \
            $start $launch_clock $capture_clock]
        if {$verdict eq "judged" && $slack < 0} {
            lappend violations [list $check $slack $endpoint $start $group]
        }
        dict set reached $group $check $endpoint 1
        if {[dict exists $endpoint_family $endpoint]} {
            dict set reached family [dict get $endpoint_family $endpoint] $check 1
        }
    }

    foreach family $families {
        foreach check {setup hold} {
            if {![dict exists $reached family $family $check]} {
                lappend failures "$corner: no $check path through a clear or set pin into $family"
            }
        }
    }
    dict for {group count} $expected {
        foreach check {setup hold} {
            if {![dict exists $reached $group $check]} {
                lappend failures "$corner: no $check path through a clear or set pin into the\
                    [dict get $group_titles $group], where the netlist has $count endpoints behind cleared registers"
            }
        }
    }

    # ------------------------------------------------------------------------
    # Summary rows
    # ------------------------------------------------------------------------

    # Each row keeps the worst record of each endpoint, and for the
    # datapath group whether every violating path of the endpoint starts
    # at a register that holds it in reset.
    set table_sets {
        judged   ports    {judged}
        judged   stores   {judged}
        judged   system   {judged}
        reported datapath {reported}
        reported system   {exempt}
        reported scan     {reported}
    }
    set result [dict create corner $corner parasitics $parasitics_source unannotated $unannotated \
        async_pins [llength $async_pins] without_arcs $ends_without_arcs launchers $launcher_rows \
        multicycle $multicycle_names expected $expected violations $violations]
    set detail_rows {}
    set worst_records {}
    foreach {table group verdicts} $table_sets {
        foreach check {setup hold} {
            set endpoint_worst {}
            set violating {}
            set uncleared {}
            foreach record $records {
                lassign $record record_group record_check verdict endpoint slack launcher cleared
                if {$record_group ne $group || $record_check ne $check || $verdict ni $verdicts} {
                    continue
                }
                if {$slack < 0} {
                    dict set violating $endpoint 1
                    if {!$cleared} {
                        dict set uncleared $endpoint 1
                    }
                }
                if {![dict exists $endpoint_worst $endpoint] || $slack < [lindex [dict get $endpoint_worst $endpoint] 4]} {
                    dict set endpoint_worst $endpoint $record
                }
            }
            set order [lsort -real -index 4 [dict values $endpoint_worst]]
            set cleared_count [expr {[dict size $violating] - [dict size $uncleared]}]
            if {[llength $order] == 0} {
                dict set result rows $table $group $check [list [dict size $endpoint_worst] 0 \
                    $cleared_count {} {} {}]
                continue
            }
            set worst_record [lindex $order 0]
            lassign $worst_record - - - worst_endpoint worst_slack worst_launcher - worst_start
            dict set result rows $table $group $check [list [dict size $endpoint_worst] [dict size $violating] \
                $cleared_count $worst_slack $worst_endpoint $worst_start]
            lappend worst_records "[dict get $group_titles $group], $check, $table" $worst_record
            if {$table eq "judged" && $worst_slack < 0} {
                lappend failures [format "%s: %s %s slack %.3f ns at %s from %s, %d endpoints violate" \
                    $corner $group $check $worst_slack $worst_endpoint $worst_start [dict size $violating]]
            }

            # The worst few, and for the datapath group also the worst few
            # that no reset holds
            set shown 0
            set shown_uncleared 0
            foreach record $order {
                lassign $record - - verdict endpoint slack launcher cleared start launch_clock capture_clock
                if {$shown < $table_rows} {
                    incr shown
                } elseif {$group eq "datapath" && $slack < 0 && !$cleared && $shown_uncleared < $table_rows} {
                    incr shown_uncleared
                } else {
                    continue
                }
                lappend detail_rows [format "  %-8s %-8s %-5s %9.3f  %-9s %-9s %-7s %s <- %s" \
                    $table $group $check $slack $launch_clock $capture_clock \
                    [expr {$group eq "datapath" ? ($cleared ? "yes" : "no") : "-"}] $endpoint $start]
            }
        }
    }

    set handle [open $section_path w]
    puts $handle "Registers that drive clear or set pins, with level and assertion edge"
    puts $handle ""
    puts $handle [join $launcher_rows \n]
    puts $handle ""
    puts $handle "Endpoints behind cleared registers in the netlist, and those reached"
    puts $handle ""
    puts $handle [format "  %-8s %9s %9s %9s" group netlist setup hold]
    foreach {group title} $group_titles {
        set count [expr {[dict exists $expected $group] ? [dict get $expected $group] : 0}]
        set counts {}
        foreach check {setup hold} {
            lappend counts [expr {[dict exists $reached $group $check] ? [dict size [dict get $reached $group $check]] : 0}]
        }
        puts $handle [format "  %-8s %9d %9d %9d" $group $count {*}$counts]
    }
    puts $handle ""
    puts $handle "Worst endpoints of each row, with launch and capture clock. A datapath"
    puts $handle "register that the launching reset or an earlier one holds is marked in"
    puts $handle "the column cleared."
    puts $handle ""
    puts $handle [format "  %-8s %-8s %-5s %9s  %-9s %-9s %-7s %s" table group check slack launch capture cleared \
        "endpoint <- startpoint"]
    puts $handle [join $detail_rows \n]
    close $handle

    # Input pins are listed, so that each clear or set pin on a path shows
    sta::set_report_path_digits 3
    sta::set_report_path_fields 1 0 0 0 0 0 0 0
    foreach {title record} $worst_records {
        lassign $record - check - endpoint - launcher
        set path_ends [assertion_ends -from [dict get $launchers $launcher] -through $async_pins \
            -to [dict get $endpoint_pins $endpoint] -path_delay [expr {$check eq "setup" ? "max" : "min"}]]
        set worst_end [lindex $path_ends 0]
        foreach path_end $path_ends {
            if {[get_property $path_end slack] < [get_property $worst_end slack]} {
                set worst_end $path_end
            }
        }
        set handle [open $section_path a]
        puts $handle "\nWorst path into the $title\n"
        close $handle
        if {$worst_end eq ""} {
            lappend failures "$corner: the worst path into the $title was not found again"
            continue
        }
        sta::redirect_file_append_begin $section_path
        sta::report_path_ends [list $worst_end]
        sta::redirect_file_end
    }

    # ------------------------------------------------------------------------
    # Assertion from a port
    # ------------------------------------------------------------------------

    # A port that reaches a clear or set pin asserts a reset with no clock
    # edge between.
    dict for {name count} $reaching_ports {
        lappend failures "$corner: input $name reaches $count clear or set pins with no register between"
    }
    dict set result reaching_ports $reaching_ports

    # The timed search takes unconstrained paths too, because such a port
    # has no clock and may have no bound.
    set port_ends [assertion_ends -from [all_inputs -no_clocks] -through $async_pins \
        -path_delay max -unconstrained]

    set port_groups {}
    foreach path_end $port_ends {
        dict lappend port_groups [endpoint_group [get_property $path_end endpoint]] $path_end
    }
    foreach {group title} $group_titles {
        if {![dict exists $port_groups $group]} {
            dict set result port_starts $group {0 {} {}}
            continue
        }
        set group_ends [dict get $port_groups $group]
        set starts {}
        set worst_end [lindex $group_ends 0]
        foreach path_end $group_ends {
            dict set starts [get_full_name [get_property $path_end startpoint]] 1
            if {[$worst_end is_unconstrained] || (![$path_end is_unconstrained]
                    && [get_property $path_end slack] < [get_property $worst_end slack])} {
                set worst_end $path_end
            }
        }
        set starts [dict keys $starts]
        set worst_slack {}
        if {![$worst_end is_unconstrained]} {
            set worst_slack [get_property $worst_end slack]
        }
        dict set result port_starts $group [list [llength $group_ends] $starts $worst_slack]
        foreach start $starts {
            if {![dict exists $reaching_ports $start]} {
                lappend failures "$corner: the $title are reached from input $start through a clear or set pin"
            }
        }

        set handle [open $section_path a]
        puts $handle "\nWorst path into the $title from a port\n"
        close $handle
        sta::redirect_file_append_begin $section_path
        sta::report_path_ends [list $worst_end]
        sta::redirect_file_end
    }
    dict set result failures $failures

    set handle [open $result_path w]
    puts $handle $result
    close $handle
    exit 0
}

# ============================================================================
# Every corner
# ============================================================================

foreach path [list $odb_path $sdc_path] {
    if {![file exists $path]} {
        fail "not found: $path"
    }
}
if {[llength $corners] == 0} {
    fail "no corner given"
}
foreach corner $corners {
    if {![dict exists $corner_libs $corner]} {
        fail "flow/setup.tcl has no corner $corner"
    }
    switch -- $parasitics {
        spef {
            if {![file exists [corner_spef $corner]]} {
                fail "no SPEF for corner $corner: [corner_spef $corner] (set RESET_TIMING_SPEF_[string toupper $corner])"
            }
        }
        placement {}
        default {
            fail "RESET_TIMING_PARASITICS must be spef or placement"
        }
    }
}
set openroad [auto_execok openroad]
if {$openroad eq ""} {
    fail "openroad not found"
}
file mkdir $work_dir [file dirname $report_path]

set results {}
foreach corner $corners {
    set log_path $work_dir/$corner.log
    set ::env(RESET_TIMING_CORNER)  $corner
    set ::env(RESET_TIMING_SECTION) $work_dir/$corner.paths
    set ::env(RESET_TIMING_RESULT)  $work_dir/$corner.result
    file delete -force $::env(RESET_TIMING_SECTION) $::env(RESET_TIMING_RESULT)
    set status [catch {
        exec {*}$openroad -no_init -no_splash -exit [file normalize [info script]] > $log_path 2>@1
    }]
    if {$status || ![file exists $::env(RESET_TIMING_RESULT)]} {
        set reason [exec tail -5 $log_path]
        fail "corner $corner could not be timed, see $log_path\n$reason"
    }
    set handle [open $::env(RESET_TIMING_RESULT)]
    dict set results $corner [read $handle]
    close $handle
    unset ::env(RESET_TIMING_CORNER)
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# A row: endpoints, violating, an optional column, worst slack, endpoint
# and start point
proc row_line {corner group check row} {
    lassign $row count violating column worst endpoint start
    if {$worst eq ""} {
        return [format "  %-6s %-8s %-5s %9d %9s %7s %9s" $corner $group $check $count - $column -]
    }
    return [format "  %-6s %-8s %-5s %9d %9d %7s %9.3f  %s <- %s" \
        $corner $group $check $count $violating $column $worst $endpoint $start]
}

set lines {}
set failures {}
lappend lines "Reset assertion through clear and set pins, [file normalize $odb_path]"
lappend lines "Constraints [file normalize $sdc_path], sta_preset_clear_arcs_enabled 1"
lappend lines ""
lappend lines "Judged: every path from a register through a clear or set pin into these"
lappend lines "groups must meet setup and hold. System endpoints are exempt on paths"
lappend lines "from a system reset register that holds them in reset from the same or"
lappend lines "an earlier edge (reported below). Paths from the clk_core system reset"
lappend lines "register into the stores have two cycles for setup, because the slot that"
lappend lines "it cuts short never writes. A violation fails the check, and each"
lappend lines "violating endpoint is listed below. Slack in ns, worst endpoint of each row."
lappend lines ""
lappend lines [format "  %-6s %-8s %-5s %9s %9s %7s %9s  %s" corner group check endpoints violating "" \
    worst "endpoint <- startpoint"]
dict for {corner result} $results {
    foreach group {ports stores system} {
        foreach check {setup hold} {
            lassign [dict get $result rows judged $group $check] count violating - worst endpoint start
            lappend lines [row_line $corner $group $check [list $count $violating "" $worst $endpoint $start]]
        }
    }
}

lappend lines ""
lappend lines "Reported, not judged. Each datapath endpoint is held in reset by the"
lappend lines "datapath or system reset that the assertion starts, is cleared through its"
lappend lines "data pin by the clk_core datapath clear, or has no reset and is reloaded"
lappend lines "after the release before it is read, and the testbench's"
lappend lines "restart, reset and align runs check the outputs bit by bit after each"
lappend lines "reset. Cleared counts the violating endpoints that the same or an earlier"
lappend lines "assertion holds in reset. System rows are the exempt paths. scan_out is"
lappend lines "read only in scan shift, which the shift mode constraints time."
lappend lines ""
lappend lines [format "  %-6s %-8s %-5s %9s %9s %7s %9s  %s" corner group check endpoints violating cleared \
    worst "endpoint <- startpoint"]
dict for {corner result} $results {
    foreach group {datapath system scan} {
        foreach check {setup hold} {
            lassign [dict get $result rows reported $group $check] count violating cleared worst endpoint start
            lappend lines [row_line $corner $group $check [list $count $violating $cleared $worst $endpoint $start]]
        }
    }
}

lappend lines ""
lappend lines "Store multicycle from:"
dict for {corner result} $results {
    lappend lines [format "  %-6s %s" $corner [join [dict get $result multicycle] {, }]]
}

lappend lines ""
lappend lines "Input ports that reach clear or set pins through logic, and the endpoints"
lappend lines "that they reach through those pins, with the worst slack under the bounds"
lappend lines "of the constraints"
lappend lines ""
dict for {corner result} $results {
    set reaching [dict get $result reaching_ports]
    if {[dict size $reaching] == 0} {
        lappend lines [format "  %-6s %s" $corner "no input port reaches a clear or set pin"]
    }
    dict for {port count} $reaching {
        lappend lines [format "  %-6s %s reaches %d clear or set pins" $corner $port $count]
    }
}
lappend lines ""
lappend lines [format "  %-6s %-8s %9s %13s  %s" corner group endpoints worst ports]
dict for {corner result} $results {
    foreach group {ports stores system datapath scan} {
        lassign [dict get $result port_starts $group] count starts worst
        if {$count == 0} {
            lappend lines [format "  %-6s %-8s %9d %13s  %s" $corner $group 0 - -]
        } elseif {$worst eq ""} {
            lappend lines [format "  %-6s %-8s %9d %13s  %s" $corner $group $count unconstrained [join $starts]]
        } else {
            lappend lines [format "  %-6s %-8s %9d %13.3f  %s" $corner $group $count $worst [join $starts]]
        }
    }
}

# Every judged endpoint that violates, worst path of each launching register
set violation_lines {}
set violating_endpoints {}
dict for {corner result} $results {
    foreach item [lsort -real -index 1 [dict get $result violations]] {
        lassign $item check slack endpoint start group
        lappend violation_lines [format "VIOLATION: %-6s %-8s %-5s %9.3f  %s <- %s" $corner $group $check $slack $endpoint $start]
        dict set violating_endpoints $endpoint 1
    }
}
lappend lines ""
lappend lines "Violations: every judged endpoint with negative slack, at each corner"
lappend lines ""
if {[llength $violation_lines] == 0} {
    lappend lines "  none"
}
lappend lines {*}$violation_lines

dict for {corner result} $results {
    lappend lines ""
    lappend lines "Corner $corner"
    lappend lines ""
    lappend lines [format "  %-34s %s" "parasitics" [dict get $result parasitics]]
    lappend lines [format "  %-34s %s" "unannotated loaded drivers" [dict get $result unannotated]]
    lappend lines [format "  %-34s %d" "clear and set pins" [dict get $result async_pins]]
    lappend lines [format "  %-34s %d" "path ends through them, arcs off" [dict get $result without_arcs]]
    lappend lines ""
    set handle [open $work_dir/$corner.paths]
    lappend lines [string trimright [read $handle]]
    close $handle
    lappend failures {*}[dict get $result failures]
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set summary "reset_timing: $verdict, [dict size $violating_endpoints] judged endpoints violate"
lappend lines ""
foreach failure $failures {
    lappend lines "reset_timing: FAIL: $failure"
}
lappend lines $summary

set handle [open $report_path w]
puts $handle [join $lines \n]
close $handle

# The paths stay in the report only
set summary_end [lsearch -exact $lines "Corner [lindex [dict keys $results] 0]"]
puts [join [lrange $lines 0 [expr {$summary_end - 1}]] \n]
foreach failure $failures {
    puts "reset_timing: FAIL: $failure"
}
puts $summary
puts "reset_timing: report written to $report_path"

exit [expr {[llength $failures] ? 1 : 0}]
