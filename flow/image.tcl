# Layout picture of one stage, from its DEF

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# A width in pixels sets the resolution from the die's width.
set resolution [setting IMAGE_RESOLUTION 0.1]
if {[setting IMAGE_WIDTH 0]} {
    set die [[ord::get_db_block] getDieArea]
    set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set resolution [expr {[$die dx] / double($units) / $::env(IMAGE_WIDTH)}]
}

# The supply grid is hidden, or its straps cover the cells. The grid's own
# picture shows the supply nets and the macros alone.
if {[setting IMAGE_GRID 0]} {
    save_image -resolution $resolution \
        -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
        $::env(IMAGE_PNG)
} else {
    save_image -resolution $resolution \
        -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        $::env(IMAGE_PNG)
}
