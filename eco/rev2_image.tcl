# ============================================================================
# rev2_image.tcl : layout picture of revision 2 with the new cells marked
# ============================================================================

set odb_path   build/rev2/final.odb
set image_path runs/rev2_layout.png
if {[info exists ::env(REV2_IMAGE_ODB)]} {
    set odb_path $::env(REV2_IMAGE_ODB)
}
if {[info exists ::env(REV2_IMAGE_PNG)]} {
    set image_path $::env(REV2_IMAGE_PNG)
}
read_db $odb_path
set block [ord::get_db_block]

proc is_new {name} {
    foreach pattern {rev2_cell_* rev2_repeater_* rev2_split_* rev2_fanout_* {cln_clipped$*} {u_regs.clipped_q$*}} {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Highlights are not drawn without a window, so the picture is taken of a
# copy in memory that holds only the macros, the new cells and the wires
# of the nets that they touch
set kept_nets [dict create]
set marked 0
foreach inst [$block getInsts] {
    if {[is_new [$inst getName]]} {
        incr marked
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set kept_nets [[$iterm getNet] getName] 1
            }
        }
    }
}
if {$marked == 0} {
    error "rev2_image: no revision 2 cell in $odb_path"
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![is_new [$inst getName]]} {
        $inst setDoNotTouch false
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {![dict exists $kept_nets [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 900 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Rows/* false} $image_path
puts "rev2_image: $marked cells marked in $image_path"
