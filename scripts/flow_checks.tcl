# ============================================================================
# flow_checks.tcl : constraint, macro and supply checks after placement
# ============================================================================

source flow/setup.tcl

set failures 0
proc fail {rule message} {
    puts "FAIL $rule: $message"
    incr ::failures
}

load_database $::env(CHECK_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

set sdc_log ""
tee -variable sdc_log -quiet read_flow_constraints

# The first stage of the rst_n synchronizer takes only rst_n, which has no
# clock and is bounded by set_max_delay, so the timer lists its data pin
# as unconstrained. Any other endpoint fails.
set synchronizer_inputs {u_clock_reset.u_reset_sync.first_q*/D}
set setup_log ""
tee -variable setup_log -quiet \
    "check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks"
set unconstrained {}
foreach line [split $setup_log \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
        continue
    }
    set listed 0
    foreach pattern $synchronizer_inputs {
        if {[string match $pattern $line]} {
            set listed 1
        }
    }
    if {!$listed} {
        lappend unconstrained $line
    }
}
foreach line $unconstrained {
    fail unconstrained $line
}
if {[llength $unconstrained] > 0} {
    fail unconstrained "[llength $unconstrained] unconstrained endpoints"
}

# rst_n has no clock, only a bound by set_max_delay
set asynchronous_inputs {rst_n}
set delay_log ""
tee -variable delay_log -quiet "check_setup -verbose -no_input_delay -no_output_delay"
foreach line [split $delay_log \n] {
    set port [string trim $line]
    if {$port ne "" && ![string match Warning:* $port] && $port ni $asynchronous_inputs} {
        fail port-delay $port
    }
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# The sign-off modes are read into modes of their own, after the flow's
# check. A pattern that finds no object leaves a warning in the log.
foreach {mode path} {func constraints/dmt_ec_func.sdc shift constraints/dmt_ec_shift.sdc} {
    tee -variable mode_log -quiet "read_sdc -mode $mode $path"
    append sdc_log $mode_log
}
foreach line [split $sdc_log \n] {
    if {[regexp {not found|matches nothing|no objects|STA-\d+.*(ignored|empty)} $line]} {
        fail sdc-match [string trim $line]
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        fail macro "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macro "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail macro "$name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] \
                && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail macro "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
if {[llength $macros] != 10} {
    fail macro "[llength $macros] macros placed, 10 expected"
}

if {[catch {check_placement -verbose} message]} {
    fail placement $message
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? $power_net : $ground_net}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            if {[incr open_supplies] <= 20} {
                fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
        }
    }
}
if {$open_supplies > 20} {
    fail supply "[expr {$open_supplies - 20}] more supply pins are open"
}
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net} message]} {
        fail supply "$net: $message"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "flow checks: $failures failed"
    exit 1
}
puts "flow checks: constraints, macros and supplies pass"
