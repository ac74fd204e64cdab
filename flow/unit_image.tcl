# Picture of a placed DEF with the cells coloured by unit

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. scripts units.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set units [assign_units $block]

set die [$block getDieArea]
set units_per_um [[[ord::get_db] getTech] getDbUnitsPerMicron]
set resolution [expr {[$die dx] / double($units_per_um) / [setting IMAGE_WIDTH 600]}]

# The viewer has eight highlight colours: green, yellow, cyan, magenta, red,
# dark green, purple and blue, in this order of units. Banks, registers and
# test logic stay grey. Spare cells are selected, which draws them in the
# selection colour, since every highlight colour is taken.
set image_groups {sort ingress combine queue map lanes hub memport}

proc draw {units groups resolution path} {
    gui::fit
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    dict for {inst unit} $units {
        set group [lsearch -exact $groups $unit]
        if {$group >= 0} {
            gui::highlight_inst [$inst getName] $group
        }
    }
    select -type Inst -name spare_* -highlight -1
    save_image -resolution $resolution $path
}

# Highlights need the viewer, which runs only inside gui::show.
gui::show [list draw $units $image_groups $resolution $::env(IMAGE_PNG)] false
