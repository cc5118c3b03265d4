# Pictures of the top level from its DEF

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_lef $::env(CHAIN_LEF)
read_def $::env(PICTURE_DEF)

set name $::env(PICTURE_NAME)
file mkdir $::env(PICTURE_DIR)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# Whole die: partitions, pins and signal wires
save_image -resolution [expr {$width / 2400.0}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_DIR)/$name.png

# Spine, fine enough to show its cells
# Display options stay set from one picture to the next.
set spine_bottom 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set spine_bottom [expr {max($spine_bottom, [[$inst getBBox] yMax])}]
    }
}
set spine_bottom [expr {[ord::dbu_to_microns $spine_bottom] - 2.0}]
save_image -resolution 0.1 -area [list 0 $spine_bottom $width $height] \
    $::env(PICTURE_DIR)/${name}_spine.png

# Supply grid
save_image -resolution [expr {$width / 2400.0}] \
    -display_option {Nets/Power true} -display_option {Nets/Ground true} \
    -display_option {Instances/StdCells/* false} -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(PICTURE_DIR)/${name}_grid.png
