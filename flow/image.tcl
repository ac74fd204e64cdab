# Layout picture of one stage, from its DEF

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply grid is hidden, or its straps cover the cells.
save_image -resolution [setting IMAGE_RESOLUTION 0.1] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE_PNG)
