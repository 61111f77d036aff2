# ============================================================================
# report.tcl : shared steps and figures of the late stages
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

# Sign-off extracts the slow corner with 11% more resistance and
# capacitance than nominal and the fast corner with 11% less. The kit's
# rules hold the nominal corner only, so its extraction is scaled alike
# and each corner reads its own file. Extraction drops the router's
# patches, so the database is written before this.
proc extract_corners {prefix} {
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
    adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
    write_spef ${prefix}_slow.spef
    adjust_rc -res_factor 0.8018 -cc_factor 0.8018 -gndc_factor 0.8018
    write_spef ${prefix}_fast.spef
    foreach corner {slow fast} {
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}

# Setup repair strings sg13g2_buf_1 rebuffer cells in series on side
# branches, 35 deep at global route, and then misses on those branches.
# Every rebuffer that drives or is driven by another one is listed.
proc rebuffer_chains {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && [string match rebuffer* [[$load getInst] getName]]} {
                    dict set names [$inst getName] 1
                    dict set names [[$load getInst] getName] 1
                }
            }
        }
    }
    dict keys $names
}
