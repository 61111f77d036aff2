# ============================================================================
# square_outline.tcl : floorplan with a square outline
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set output_path  $::env(FLOORPLAN_CASE_ODB)

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_verilog tests/cases/scan_shift/dead_enable.v
link_design dmt_ec

initialize_floorplan -site CoreSite -utilization 50 -aspect_ratio 1.0 -core_space 5.0

file mkdir [file dirname $output_path]
write_db $output_path
