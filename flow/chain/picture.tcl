# Picture of the partition from its final DEF

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

file mkdir $::env(PICTURE_DIR)
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
if {![info exists ::env(PICTURE_WIDTH)]} { set ::env(PICTURE_WIDTH) 600.0 }

# Cells and signal wires, without the supply grid and the fill
save_image -resolution [expr {$width / $::env(PICTURE_WIDTH)}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(PICTURE_DIR)/$::env(PICTURE_NAME).png
