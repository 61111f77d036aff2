# ============================================================================
# unbalanced.tcl : database of the unbalanced clock tree case
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set output_path  $::env(CLOCK_CASE_ODB)

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_verilog tests/cases/clock_report/unbalanced.v
link_design unbalanced

file mkdir [file dirname $output_path]
write_db $output_path
