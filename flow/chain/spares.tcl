# Spare groups of the partition, after global placement
#
# The datapath north of the SRAMs, where the rotator and layer multipliers
# sit, gets a 6 x 5 grid. The strip between the SRAM columns, which holds the
# pilot path and its SRAM control, gets 2 x 4. No group goes beside an SRAM.

source flow/spares.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $plan_halo]

# SRAM area with its halo
set sram_top [$core yMin]
set inner_west [$core xMin]
set inner_east [$core xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set sram_top [expr {max($sram_top, [$box yMax] + $halo)}]
    if {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax]} {
        set inner_west [expr {max($inner_west, [$box xMax] + $halo)}]
    } else {
        set inner_east [expr {min($inner_east, [$box xMin] - $halo)}]
    }
}

# Zones: x_lo x_hi y_lo y_hi columns rows
set zones [list \
    [list [$core xMin] [$core xMax] $sram_top [$core yMax] 6 5] \
    [list $inner_west $inner_east [$core yMin] $sram_top 2 4]]

set clock_net [[$block findBTerm clk] getNet]
set group 0
foreach zone $zones {
    lassign $zone x_lo x_hi y_lo y_hi columns rows
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x_lo + ($x_hi - $x_lo) * (2 * $column + 1) / (2 * $columns)}]
            set y [expr {$y_lo + ($y_hi - $y_lo) * (2 * $row + 1) / (2 * $rows)}]
            place_spare_group [format spare_g%02d $group] $x $y $clock_net
            incr group
        }
    }
}
global_connect
write_spare_lists $::env(OUT)
