# ============================================================================
# views.tcl : abstract, parasitics and timing models for hand-off
# ============================================================================

# Without VIEW_CORNER the session writes the abstract and the parasitics.
# With it, the session loads that corner alone and writes its timing model,
# since a session with both corners gives the fast model the slow
# clock-to-output.

set views_dir [file normalize build/views]
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

# setup.tcl stops after the kit settings in an interpreter without a
# database, which gives the corner files without loading them.
set kit [interp create]
$kit eval [list source [file join [file dirname [info script]] setup.tcl]]
foreach name {design_name platform_dir tech_lef cell_lef sram_lef corner_libs} {
    set $name [$kit eval [list set $name]]
}
interp delete $kit

set_thread_count 8
set flow_dir [file normalize build/flow]
set spef_name ${design_name}_%s.spef

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# ============================================================================
# Abstract and parasitics
# ============================================================================

if {![info exists ::env(VIEW_CORNER)]} {
    foreach lib [dict get $corner_libs slow] {
        read_liberty $lib
    }
    read_db $flow_dir/final.odb

    write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef

    # The kit's extraction rules hold the nominal corner only, so the slow
    # view gets 11% more resistance and capacitance and the fast view 11%
    # less, as sign-off extracts them.
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
    write_spef $views_dir/[format $spef_name slow]
    adjust_rc -res_factor 0.8018 -cc_factor 0.8018 -gndc_factor 0.8018
    write_spef $views_dir/[format $spef_name fast]
    exit 0
}

# ============================================================================
# Timing model of one corner
# ============================================================================

set corner $::env(VIEW_CORNER)
if {![dict exists $corner_libs $corner]} {
    error "setup.tcl has no corner $corner"
}
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $flow_dir/final.odb

# The port's driving cell would be counted into every arc of the model, so
# the functional constraints are read without it.
set sdc_handle [open constraints/dmt_ec_func.sdc]
set sdc_text [read $sdc_handle]
close $sdc_handle
set model_sdc $flow_dir/views_func_$corner.sdc
set sdc_handle [open $model_sdc w]
puts $sdc_handle [regsub -all -line {^\s*set_driving_cell .*$} $sdc_text ""]
close $sdc_handle

# Port budgets count from the mean arrival of the built trees. A load set
# after read_spef is timed wrongly, so the parasitics come last.
set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $views_dir/[format $spef_name $corner]

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
    $views_dir/${design_name}_$corner.lib
