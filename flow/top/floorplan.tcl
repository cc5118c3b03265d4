# Top-level floorplan: die, spine rows, partitions, pins, taps and grid

source flow/chain/read_design.tcl
read_lef $::env(CHAIN_LEF)
read_liberty $::env(CHAIN_LIB)
set_thread_count $::env(THREADS)

read_verilog $::env(NETLIST)
link_design bsc
read_constraints $::env(SDC)

# Sizes in database units
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {microns} {
    global dbu
    expr {round($microns * $dbu)}
}
proc to_um {value} {
    global dbu
    format %.3f [expr {double($value) / $dbu}]
}

set chain_master [[ord::get_db] findMaster bsc_chain]
set chain_width [$chain_master getWidth]
set chain_height [$chain_master getHeight]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]

set channel [to_dbu $::env(TOP_CHANNEL)]
set side [to_dbu $::env(TOP_SIDE_MARGIN)]
set south [to_dbu $::env(TOP_SOUTH_MARGIN)]
set row_halo [to_dbu $::env(TOP_ROW_HALO)]
set core_space [to_dbu $::env(TOP_CORE_SPACE)]

# Orientation
# The partition's out_data pins decide the mirroring. When they lie in one half
# of its port edge, alternate copies are mirrored (MY), so that each pair (0
# and 1, 2 and 3 and so on) has its out_data pins facing the first adder level
# between them.
set out_sum 0
set out_count 0
foreach mterm [$chain_master getMTerms] {
    if {[string match "out_data*" [$mterm getName]]} {
        set box [$mterm getBBox]
        incr out_sum [expr {([$box xMin] + [$box xMax]) / 2}]
        incr out_count
    }
}
set out_centre [expr {$out_count ? double($out_sum) / $out_count : $chain_width / 2.0}]
set lean [expr {($out_centre - $chain_width / 2.0) / $chain_width}]
if {$lean > 0.1} {
    set orientations {R0 MY R0 MY R0 MY R0 MY}
} elseif {$lean < -0.1} {
    set orientations {MY R0 MY R0 MY R0 MY R0}
} else {
    set orientations {R0 R0 R0 R0 R0 R0 R0 R0}
}
puts "floorplan: out_data centre at [format %.0f [expr {$lean * 100}]]% of the partition width from its middle, orientations $orientations"

# Spine rows
set spine_bottom [expr {$south + $chain_height}]
set rows [expr {int(floor(double([to_dbu $::env(TOP_SPINE_HEIGHT)] - $row_halo - $core_space) / $row_height))}]
set row_bottom [expr {(($spine_bottom + $row_halo + $row_height - 1) / $row_height) * $row_height}]
set row_top [expr {$row_bottom + $rows * $row_height}]
set die_height [expr {$row_top + $core_space}]
set die_width [expr {8 * $chain_width + 7 * $channel + 2 * $side}]
set core_bottom $row_height
set core_left [expr {(($core_space + $site_width - 1) / $site_width) * $site_width}]
set sites [expr {($die_width - 2 * $core_left) / $site_width}]
set core_right [expr {$core_left + $sites * $site_width}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [to_um $die_width] [to_um $die_height]] \
    -core_area [list [to_um $core_left] [to_um $core_bottom] [to_um $core_right] [to_um $row_top]]
source $::env(KIT_DIR)/openRoad/make_tracks.tcl

# The top's cells stay in the spine: rows below it, over the partitions, the
# channels and the side margins, are removed.
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] < $row_bottom} {
        odb::dbRow_destroy $row
    }
}
puts "floorplan: die [to_um $die_width] x [to_um $die_height] um, spine [to_um [expr {$die_height - $spine_bottom}]] um, $rows rows of $sites sites"

# Partition columns
# Each copy goes on the nearest position that puts its port pins on the top's
# M5 tracks without widening a channel, so a channel may come out up to one
# track narrower than set.
lassign [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]] getGridPatternX 0] \
    m5_offset m5_count m5_pitch
set clk_box [[$chain_master findMTerm clk] getBBox]
set pin_left [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]
set pin_right [expr {$chain_width - $pin_left}]
set positions {}
set x $side
for {set c 0} {$c < 8} {incr c} {
    set pin [expr {[lindex $orientations $c] eq "R0" ? $pin_left : $pin_right}]
    set off [expr {($x + $pin - $m5_offset) % $m5_pitch}]
    if {$c == 0 && $off != 0} {
        set x [expr {$x + $m5_pitch - $off}]
    } else {
        set x [expr {$x - $off}]
    }
    lappend positions $x
    set x [expr {$x + $chain_width + $channel}]
}

# Partitions
for {set c 0} {$c < 8} {incr c} {
    place_macro -macro_name u_chain$c -exact \
        -location [list [to_um [lindex $positions $c]] [to_um $south]] \
        -orientation [lindex $orientations $c]
    set inst [$block findInst u_chain$c]
    $inst setPlacementStatus FIRM
    puts "floorplan: u_chain$c at [to_um [lindex $positions $c]] [to_um $south] [lindex $orientations $c]"
}

# Pins
set pin_script $::env(OUT)/pins.tcl
exec $::env(PYTHON) flow/pins_top.py --order flow/top/pin_order.txt --tcl $pin_script \
    --die [to_um $die_width] [to_um $die_height] \
    --spine [to_um [expr {$die_height - $spine_bottom}]]
source $pin_script

# Scan flops, all but the synchronizer stages
source flow/chain/scan_swap.tcl

# Taps and grid
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x 0 -halo_width_y 0
source flow/top/grid.tcl
source flow/chain/checks.tcl

write_db $::env(OUT)/floorplan.odb
write_def $::env(OUT)/floorplan.def
