# ============================================================================
# setup.tcl : libraries, corners and tool settings of dmt_ec
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set design_name  dmt_ec
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_name    RM_IHPSG13_1P_256x64_c2_bm_bist

set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef     $platform_dir/lef/$sram_name.lef

# The SRAM views come from the PDK's own folder, because the flow platform's
# copies give A_DOUT a max_capacitance string that reads as 0 pF. The kit
# ships the SRAM fast view at -55 C only, so the fast corner pairs it with
# the -40 C cells.
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_libs [dict create \
    slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $sram_lib_dir/${sram_name}_slow_1p08V_125C.lib] \
    fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $sram_lib_dir/${sram_name}_fast_1p32V_m55C.lib]]

# Extraction rules, the same file that sign-off reads
set pdk_rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Clock pin slew is judged at the typical corner, in a session of its own
set typical_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $sram_lib_dir/${sram_name}_typ_1p20V_25C.lib]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set tie_high {sg13g2_tiehi L_HI}
set tie_low  {sg13g2_tielo L_LO}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Clock structure inside u_clock_reset, as the flat netlist names it
set core_delay_cell u_clock_reset.u_core_delay
set half_mux_cell   u_clock_reset.u_half_mux
set qtr_mux_cell    u_clock_reset.u_qtr_mux

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Target for ABC in ps, the clk_core period
set abc_delay_target 7076

# Yosys reads only the settings above
if {[info commands ::ord::get_db] eq ""} {
    return
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

set_thread_count 8

set flow_dir    [file normalize build/flow]
set reports_dir $flow_dir/reports
file mkdir $reports_dir

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# Hold is repaired again one corner a session, as sign-off reads it
set flow_corners {slow fast}
if {[info exists ::env(FLOW_CORNER)]} {
    set flow_corners $::env(FLOW_CORNER)
}
define_corners {*}$flow_corners
foreach corner $flow_corners {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site_name        CoreSite
set core_margin      10.0

# The outline is fixed. A core of 4,785 sites by 435 rows (2,296.8 x
# 1,644.3 um, 3.777 mm2) gives a die of 3.862 mm2 at an aspect of 1.390,
# inside the outline goal of 3.790 mm2 within 2%. At 52% it holds 1.032 mm2
# of standard cells beside the macros. r08 sized its core from the netlist
# with the growth factor of r04 and reached 3.869 mm2.
set core_width       2296.80
set core_height      1644.30

# Keep-outs around the macros, in um
set pinless_halo 20.0
set pin_halo     4.0
set spine_halo   20.0

# Tracks on the cells' own grid: 0.48 um sites and 0.42 um steps in the
# 3.78 um rows. The kit's default tracks miss it and slow the router.
set track_pitch_x 0.48
set track_pitch_y 0.42

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set power_net         VDD
set ground_net        VSS
set rail_width        0.44
set strap_layer       TopMetal1
set strap_width       2.2
set strap_pitch       75.6
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density 0.62
set signal_layers Metal2-Metal5
set clock_layers  Metal3-Metal5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# In r09 global routing overflowed by 32 in band W1, where the control
# pins of u_coef0 and u_coef1 face each other at the middle of the macros,
# all of it horizontal on Metal3 and Metal5. With Metal3 at 0.40 instead of
# 0.5 the same tree routed without overflow.
set layer_adjustments {Metal2 0.65 Metal3 0.40 Metal4 0.15 Metal5 0.15}

# ----------------------------------------------------------------------------
# Shared steps
# ----------------------------------------------------------------------------

# Repair leaves out the weakest buffer. In r06 and in the first r07 trial,
# repair_design strung sg13g2_buf_1 in series on long nets (0.3 to 0.5 ns
# each at slow), and they headed the worst paths before and after routing.
set repair_dont_use {sg13g2_buf_1}

proc load_database {path} {
    read_db $path
    set_dont_use [concat $::dont_use $::repair_dont_use]
    set_fitted_wire_rc
}

# Wire estimates use layer and via values fitted to the sign-off extraction
# of a routed database, since the platform's values, fitted on other
# designs, gave Metal5 half its capacitance and vias a tenth of their
# resistance.
set wire_rc_file [file join [file dirname [file normalize [info script]]] wire_rc.tcl]

proc set_fitted_wire_rc {} {
    source $::wire_rc_file
    # Clock wires are estimated with the fitted Metal4 values per um. The
    # fitted clock value per um (1.56 ohm/um at slow) averages all clock
    # nets, most of them short leaf nets whose vias (20 ohm a cut) carry
    # their resistance, while a long trunk on Metal3 to Metal5 has about
    # 0.44 ohm/um. On r10's tree the per-um value put the trees' earliest
    # sinks 0.26 ns later than routing did and the clock unit's short
    # branch at the pin 0.04 ns earlier, so that the branch, balanced to
    # the trees' estimate, routed 0.54 ns after the mean port register.
    foreach corner [sta::scenes] {
        if {$corner in {slow fast}} {
            set_wire_rc -corner $corner -clock -layer Metal4
        }
    }
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    foreach {layer adjustment} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

proc read_flow_constraints {} {
    read_sdc constraints/dmt_ec_flow.sdc
}

# Pin sides follow the bands: err_* at W1 and tone_* at W3 on the west edge,
# the east ports at E2, AXI on the north and clock, reset and scan on the
# south edge, both over the spine.
proc place_block_pins {} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set edges([lindex [split [$inst getName] .] 0]) [list \
                [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    set w1 [list [lindex $edges(u_coef1) 3] [lindex $edges(u_coef0) 1]]
    set w3 [list [lindex $edges(u_hist0) 3] [lindex $edges(u_hist1) 1]]
    set e2 [list [lindex $edges(u_repl2) 3] [lindex $edges(u_repl1) 1]]
    set spine [list [expr {[lindex $edges(u_coef0) 2] + $::spine_halo}] \
                    [expr {[lindex $edges(u_repl0) 0] - $::spine_halo}]]

    set west_err  [get_ports {err_valid err_data[*]}]
    set west_tone [get_ports {tone_valid tone_ready tone_data[*] tone_sos}]
    set east      [get_ports {rx_data[*] rx_sym tap_data[*] cln_data[*] cln_sym}]
    set north     [get_ports s_axi_*]
    set south     [get_ports {clk_core rst_n div_align scan_mode scan_en scan_in[*] scan_out[*]}]

    set_io_pin_constraint -pin_names $west_err  -region left:[join $w1 -]
    set_io_pin_constraint -pin_names $west_tone -region left:[join $w3 -]
    set_io_pin_constraint -pin_names $east      -region right:[join $e2 -]
    set_io_pin_constraint -pin_names $north     -region top:[join $spine -]
    set_io_pin_constraint -pin_names $south     -region bottom:[join $spine -]
    place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -corner_avoidance 0
}

# Qt reads the platform when the first image is drawn, so the headless
# platform is chosen here rather than by the caller.
proc save_layout_image {path args} {
    set ::env(QT_QPA_PLATFORM) offscreen
    set block [ord::get_db_block]
    set height [expr {[[$block getBBox] getDY] / double([$block getDefUnits])}]
    set options {}
    foreach control [concat {Rows/* Nets/Power Nets/Ground} $args] {
        lappend options -display_option [list $control [expr {$control in $args}]]
    }
    save_image -resolution [expr {$height / 1000.0}] {*}$options $path
}

# One line per figure, the same for every stage
proc write_stage_summary {stage path} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set cells 0
    set buffers 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[string match sg13g2_buf_* [$master getName]]} {
                incr buffers
            }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
    set handle [open $path w]
    puts $handle [format "%-24s %s" stage $stage]
    puts $handle [format "%-24s %d" cells $cells]
    puts $handle [format "%-24s %d" buffers $buffers]
    puts $handle [format "%-24s %.0f" cell_area_um2 $cell_area]
    puts $handle [format "%-24s %.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    puts $handle [format "%-24s %.3f" setup_wns_ns [sta::format_time [sta::worst_slack_cmd max] 4]]
    puts $handle [format "%-24s %.3f" setup_tns_ns [sta::format_time [sta::total_negative_slack_cmd max] 4]]
    puts $handle [format "%-24s %.3f" hold_wns_ns [sta::format_time [sta::worst_slack_cmd min] 4]]
    close $handle
}
