# ============================================================================
# route.tcl : global routing, antenna repair and detailed routing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

load_database $flow_dir/clock_tree.odb

# Port budgets count from the mean arrival of the built trees
set ::clock_tree_built 1
read_flow_constraints

set figures $reports_dir/route_figures.txt
file delete $figures

# ----------------------------------------------------------------------------
# SRAM inputs shared across a macro
# ----------------------------------------------------------------------------

# A coefficient store's write-data register drives A_DIN[k] and
# A_DIN[k+32], half a macro apart, since both halves of a word carry the
# same coefficient. In r14 four such pins routed at 0.597 to 0.604 ns
# against the macro's 0.595 ns at slow. Every macro pin of a net whose
# macro pins lie more than pin_span apart gets a buffer beside it.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set pin_span 100.0
set shared_nets [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        dict lappend shared_nets [$net getName] [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
set macro_buffers 0
dict for {net_name entries} $shared_nets {
    set xs [lmap entry $entries {lindex $entry 1}]
    if {[llength $entries] < 2 || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $pin_span} {
        continue
    }
    foreach entry $entries {
        lassign $entry pin x y
        set name sram_input_$macro_buffers
        insert_buffer -net $net_name -load_pins $pin -buffer_cell sg13g2_buf_4 \
            -location [list $x $y] -buffer_name $name -net_name $name
        incr macro_buffers
    }
}
puts "SRAM input pins buffered beside the macro: $macro_buffers"
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals stay on Metal2 to Metal5, with Metal1 left to pin access. The
# supplies use Metal1 rails, Metal5 and TopMetal1, and TopMetal2 belongs to
# the chip, so no net goes above Metal5.
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock nets keep the default rule. In r07 a rule of twice the width and
# spacing on Metal3 to Metal5 left 208 clock nets open and 341 minimum-area
# markers on them, which the router did not report.

# An overflow stops the stage here, before detailed routing
global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $reports_dir/route_congestion.rpt

estimate_parasitics -global_routing
write_corner_figures global_route $figures

# ----------------------------------------------------------------------------
# Repair at global route
# ----------------------------------------------------------------------------

# Nets that run around a macro are seen at their length only from here on,
# so slew, load and setup are repaired again before detailed routing. The
# margins leave room for coupling, which gave long nets up to 30% more
# capacitance once extracted than the fitted estimate (r06).
set slew_margin 20
set cap_margin  30
set setup_worst [sta::worst_slack -max]
set hold_worst  [sta::worst_slack -min]
puts [format "Global route: setup %.3f ns, hold %.3f ns" $setup_worst $hold_worst]

# Each repair runs inside an incremental global route, which reroutes the
# nets that it changed once the new cells are legal.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/route_congestion_repair.rpt
estimate_parasitics -global_routing

# Rebuffer series are counted but kept. In r06 they were repeaters on
# long nets (162 cells in series of six or more), and removing them took
# setup from -0.56 to -2.74 ns and left the incremental route congested.
# One round only. In r06 the reroute gave back all that the repair had
# gained (-0.742, -0.555 after repair, -0.742 after reroute), and a second
# round's incremental route stopped on congestion (GRT-0116). Setup is
# repaired on extracted parasitics in the ECO stage.
# The worst path is written before the repair, in the repair's own view,
# after legalization and after the reroute, to show where any gain is lost.
set repair_paths $reports_dir/route_repair_paths.txt
file delete $repair_paths
proc write_worst_path {title} {
    set handle [open $::repair_paths a]
    puts $handle "==== $title"
    close $handle
    report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} \
        -digits 3 >> $::repair_paths
}

for {set round 0} {$round < 1 && [sta::worst_slack -max] < 0.0} {incr round} {
    write_worst_path "before repair"
    global_route -start_incremental
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
    puts [format "rebuffer cells in series of 6 or more: %d" [llength [rebuffer_chains]]]
    set after_repair [sta::worst_slack -max]
    write_worst_path "after repair, the repair's view"
    detailed_placement
    estimate_parasitics -global_routing
    set after_legalization [sta::worst_slack -max]
    write_worst_path "after legalization"
    global_route -end_incremental -congestion_report_file $reports_dir/route_congestion_repair.rpt
    estimate_parasitics -global_routing
    set after_reroute [sta::worst_slack -max]
    write_worst_path "after reroute"
    set handle [open $figures a]
    puts $handle [format "repair_round_%d   setup after repair %8.3f  after legalization %8.3f  after reroute %8.3f" \
        $round $after_repair $after_legalization $after_reroute]
    close $handle
}

if {[sta::worst_slack -min] < 0.05} {
    global_route -start_incremental
    repair_timing -hold -hold_margin 0.05
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports_dir/route_congestion_repair.rpt
    estimate_parasitics -global_routing
}
write_corner_figures repaired $figures

# ----------------------------------------------------------------------------
# Antennas before detailed routing
# ----------------------------------------------------------------------------

set diode_cell sg13g2_antennanp
repair_antennas $diode_cell -iterations 5 -ratio_margin 10
check_placement -verbose

# New diodes and buffers need their supply pins joined
global_connect

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The globally routed and repaired design is kept, to be read while the
# detailed router runs
write_db $flow_dir/global_route.odb

set drc_report $reports_dir/route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Each round of antenna repair reroutes the changed nets. A net that still
# breaks the rule after four rounds is left to the sign-off antenna check.
set antenna_rounds 0
set antenna_nets [check_antennas -report_file $reports_dir/route_antenna.rpt]
while {$antenna_nets > 0 && $antenna_rounds < 4} {
    incr antenna_rounds
    repair_antennas $diode_cell -ratio_margin 20
    check_placement
    global_connect
    detailed_route -output_drc $drc_report -verbose 1
    set antenna_nets [check_antennas -report_file $reports_dir/route_antenna.rpt]
}
if {$antenna_nets > 0} {
    puts "Antenna violations on $antenna_nets nets remain, see $reports_dir/route_antenna.rpt"
}

set markers [count_route_markers $drc_report]
if {$markers > 0} {
    puts "Detailed route left $markers markers, see $drc_report"
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

# The router's patches are lost in extraction, so the database is written
# first.
write_db $flow_dir/route.odb

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_corners $flow_dir/route
write_corner_figures route $figures

set handle [open $figures a]
puts $handle [format "%-24s %d" route_markers $markers]
puts $handle [format "%-24s %d" antenna_rounds $antenna_rounds]
puts $handle [format "%-24s %d" antenna_nets $antenna_nets]
close $handle

write_stage_summary route $reports_dir/route_summary.txt
file delete $reports_dir/route_setup.txt $reports_dir/route_hold.txt
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 \
        -format full_clock_expanded >> $reports_dir/route_setup.txt
    report_checks -path_delay min -scenes $corner -group_path_count 5 \
        -format full_clock_expanded >> $reports_dir/route_hold.txt
}
