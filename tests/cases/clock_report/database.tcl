# ============================================================================
# database.tcl : database of one clock report case
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set design       $::env(CLOCK_CASE_DESIGN)
set output_path  $::env(CLOCK_CASE_ODB)

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_verilog tests/cases/clock_report/$design.v
link_design $design

file mkdir [file dirname $output_path]
write_db $output_path
