# ============================================================================
# report.tcl : slack figures per corner for the late stages
# ============================================================================

# One line per corner and check, appended to the stage's figures. Each
# corner is read with its own scene, since the figures without one give the
# worst over both.
proc write_corner_figures {stage path} {
    set handle [open $path a]
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            set worst [sta::worst_slack -corner $corner -$delay]
            set total [sta::total_negative_slack -corner $corner -$delay]
            puts $handle [format "%-14s %-6s %-6s wns %8.3f  tns %10.3f" \
                $stage $corner $check $worst $total]
        }
    }
    close $handle
}

# Markers in a detailed route report, one "violation type" line each
proc count_route_markers {path} {
    if {![file exists $path]} {
        return 0
    }
    set handle [open $path]
    set count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    return $count
}
