# ============================================================================
# floorplan_figures.tcl : outline and core aspect ratio
# ============================================================================

# Utilization is judged by check_floorplan.py, so only the outline shape is
# checked here.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "floorplan_figures: FAIL: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set odb_path    [setting FLOORPLAN_ODB build/flow/place.odb]
set report_path [setting FLOORPLAN_REPORT build/checks/floorplan_figures.txt]

# The specification's outline: 1.4 times wider than tall
set aspect_target    [setting FLOORPLAN_ASPECT 1.4]
set aspect_tolerance [setting FLOORPLAN_ASPECT_TOLERANCE 0.05]

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if {![file exists $odb_path]} {
    fail "database not found: $odb_path"
}
read_db $odb_path

set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no block in $odb_path"
}
set dbu [$block getDefUnits]

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [expr {double([$die dx]) / $dbu}]
set die_height  [expr {double([$die dy]) / $dbu}]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
if {$die_height <= 0 || $core_height <= 0} {
    fail "$odb_path has no die or core area"
}

set die_aspect  [expr {$die_width / $die_height}]
set core_aspect [expr {$core_width / $core_height}]
set aspect_low  [expr {$aspect_target - $aspect_tolerance}]
set aspect_high [expr {$aspect_target + $aspect_tolerance}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}
lappend lines "database              $odb_path"
lappend lines [format "%-20s %8.1f x %8.1f" "outline (um)" $die_width $die_height]
lappend lines [format "%-20s %8.1f x %8.1f" "core (um)" $core_width $core_height]
lappend lines [format "%-20s %8.3f  (%.2f to %.2f)" "outline aspect" $die_aspect $aspect_low $aspect_high]
lappend lines [format "%-20s %8.3f" "core aspect" $core_aspect]

file mkdir [file dirname $report_path]
set handle [open $report_path w]
foreach line $lines {
    puts $line
    puts $handle $line
}
close $handle

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$die_aspect < $aspect_low || $die_aspect > $aspect_high} {
    fail [format "outline aspect ratio %.3f is outside %.2f to %.2f" \
        $die_aspect $aspect_low $aspect_high]
}
puts "floorplan_figures: PASS"
exit 0
