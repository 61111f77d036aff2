# ============================================================================
# finish.tcl : fill, final database, netlist, DEF and GDS
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

load_database $flow_dir/eco.odb

# Port budgets count from the mean arrival of the built trees
set ::clock_tree_built 1
read_flow_constraints

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill only. The kit's decap cells break M1.b next to routed Metal1.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_db      $flow_dir/final.odb
write_def     $flow_dir/final.def
write_verilog -remove_cells $fill_cells $flow_dir/final.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_gds [list $pdk_ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                   $pdk_ref/sg13g2_sram/gds/$sram_name.gds]
set klayout_log $flow_dir/logs/stream_gds.log

exec klayout -zz \
    -rd tech=$platform_dir/sg13g2.lyt \
    -rd layer_map=$platform_dir/sg13g2.map \
    -rd lefs=[join [list $tech_lef $cell_lef $sram_lef]] \
    -rd def_file=$flow_dir/final.def \
    -rd gds_files=[join $cell_gds] \
    -rd top=$design_name \
    -rd out=$flow_dir/final.gds \
    -r [file join [file dirname [info script]] stream_gds.py] > $klayout_log 2>@1

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_corners $flow_dir/final
set figures $reports_dir/final_figures.txt
file delete $figures
write_corner_figures final $figures
write_stage_summary final $reports_dir/final_summary.txt
save_layout_image $reports_dir/final.png

# A small picture for the README, with the supply straps hidden
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 700 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Rows/* false} runs/layout.png
