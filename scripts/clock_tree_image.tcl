# ============================================================================
# clock_tree_image.tcl : picture of the routed clock nets
# ============================================================================

# Reads CLOCK_IMAGE_ODB and writes CLOCK_IMAGE_PNG with the clock nets and
# the macros only.
foreach name {CLOCK_IMAGE_ODB CLOCK_IMAGE_PNG} {
    if {![info exists ::env($name)]} {
        error "clock_tree_image: $name is not set"
    }
}
if {![file exists $::env(CLOCK_IMAGE_ODB)]} {
    error "clock_tree_image: database not found: $::env(CLOCK_IMAGE_ODB)"
}

read_db $::env(CLOCK_IMAGE_ODB)

# An old picture must not pass for a new one
file delete -force $::env(CLOCK_IMAGE_PNG)

set ::env(QT_QPA_PLATFORM) offscreen
set hidden {Nets/Signal Nets/Power Nets/Ground Rows/*}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width 900 {*}$options -display_option {Nets/Clock true} $::env(CLOCK_IMAGE_PNG)

if {![file exists $::env(CLOCK_IMAGE_PNG)]} {
    error "clock_tree_image: no image written"
}
