# Top IR ECO on the frozen routed database: supply straps over the hot spots

source flow/top/corners.tcl
set_thread_count $::env(THREADS)

read_db $::env(DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_DIR)/setRC.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set out $::env(OUT)
file mkdir $out/reports

proc dbu {microns} {
    return [expr {int(round($microns * $::dbu))}]
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# Power straps of one net on one layer, as {low high start end} across and
# along the strap, sorted by their low edge
proc straps {net layer} {
    global block
    set result {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                continue
            }
            if {[$box getDX] > [$box getDY]} {
                lappend result [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
            } else {
                lappend result [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
    return [lsort -integer -index 0 -unique $result]
}

# Cells and their places before the ECO
array set cell_before {}
foreach inst [$block getInsts] {
    set cell_before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Hot spots
# The voltage files of the estimate name every cell's supply pin. The worst
# cells of each rail are grouped, one spot per 20 um, and each spot is placed
# on the grid around it by query.
set spine_bottom [lindex [lsort -integer [lmap row [$block getRows] {expr {[[$row getBBox] yMin]}}]] 0]
set supply $::env(SUPPLY)
set sources [dict create]
foreach net {VDD VSS} {
    set handle [open $::env(IR_BEFORE)_[string tolower $net]_sources.csv]
    foreach line [split [string trim [read $handle]] \n] {
        lassign [split [string map {" " ""} $line] ,] x y
        dict lappend sources $net [list [dbu $x] [dbu $y]]
    }
    close $handle
}

proc nearest_source {net x y} {
    set best {}
    foreach source [dict get $::sources $net] {
        lassign $source source_x source_y
        if {$source_x != $x} {
            continue
        }
        set distance [expr {abs($source_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $source_y $distance]
        }
    }
    return $best
}

set hot_x {}
set report [open $out/hot_spots.txt w]
puts $report "IR hot spots of the frozen top at the sign-off's powers (estimate, mV)"
foreach net {VDD VSS} {
    set handle [open $::env(IR_BEFORE)_[string tolower $net].csv]
    gets $handle
    set cells {}
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] name terminal layer x y volts
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        lappend cells [list $name $x $y $drop]
    }
    close $handle
    set cells [lsort -real -decreasing -index 3 $cells]
    set worst [lindex $cells 0 3]

    # The hot region takes every spine cell within 15% of the worst drop
    foreach cell $cells {
        lassign $cell name x y drop
        if {$drop < 0.85 * $worst} {
            break
        }
        if {[dbu $y] >= $spine_bottom} {
            lappend hot_x [dbu $x]
        }
    }

    set m7 [straps $net M7]
    set m8 [straps $net M8]
    set m9 [straps $net M9]
    set spots {}
    puts $report ""
    puts $report [format "%s: worst %.2f mV (%.3f%%)" $net [expr {1e3 * $worst}] [expr {100 * $worst / $supply}]]
    puts $report [format "%-4s %-44s %-22s %7s %8s  %s" rank cell master x y "drop  grid and cause"]
    foreach cell $cells {
        lassign $cell name x y drop
        if {$drop < 0.9 * $worst || [llength $spots] == 8} {
            break
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: hot spot cell $name is not in the database"
        }
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
            continue
        }
        set near 0
        foreach spot $spots {
            if {hypot([lindex $spot 0] - $x, [lindex $spot 1] - $y) < 20.0} {
                set near 1
            }
        }
        if {$near} {
            continue
        }
        lappend spots [list $x $y]
        set cell_x [dbu $x]
        set cell_y [dbu $y]

        # Straps of the net around the cell
        set strap8 [lindex [lsort -integer -index 1 [lmap strap $m8 {
            list [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}] \
                [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2 - $cell_y)}]}]] 0 0]
        set strap7 [lindex [lsort -integer -index 1 [lmap strap $m7 {
            list [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}] \
                [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2 - $cell_x)}]}]] 0 0]
        set west {}
        set east {}
        foreach strap $m9 {
            set centre [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
            if {$centre <= $cell_x} {
                set west $centre
            } elseif {$east eq ""} {
                set east $centre
            }
        }
        set feeds {}
        set best {}
        foreach column [list $west $east] {
            if {$column eq ""} {
                continue
            }
            lassign [nearest_source $net $column $cell_y] source_y distance
            lappend feeds [format "M9 x %.1f source y %.0f (%.0f um)" [microns $column] [microns $source_y] \
                [microns $distance]]
            set path [expr {abs($column - $cell_x) + $distance}]
            if {$best eq "" || $path < [lindex $best 0]} {
                set best [list $path [expr {abs($column - $cell_x)}] $distance]
            }
        }
        puts $report [format "%-4d %-44s %-22s %7.2f %8.2f  %.2f  M8 y %.2f, M7 x %.2f, %s" \
            [llength $spots] $name $master $x $y [expr {1e3 * $drop}] [microns $strap8] [microns $strap7] \
            [join $feeds ", "]]
        puts $report [format "     cause: the nearest %s source is %.0f um along M8 and %.0f um along M9 away" \
            $net [microns [lindex $best 1]] [microns [lindex $best 2]]]
    }
}
set hot_left [lindex [lsort -integer $hot_x] 0]
set hot_right [lindex [lsort -integer $hot_x] end]
puts $report ""
puts $report [format "Hot region of the spine (cells within 15%% of a rail's worst drop): x %.2f to %.2f um" \
    [microns $hot_left] [microns $hot_right]]
close $report
puts [format "eco: hot region x %.2f to %.2f um" [microns $hot_left] [microns $hot_right]]

# Clock leaf buffers
# The leaf buffers at the hot spots stay where they are. A moved buffer
# changes the wires of its whole group and so the flat spread of clk, which
# is held to 30 ps at the slow corner, while the straps alone bring the drop
# below the goal.
set handle [open $out/moved_cells.txt w]
puts $handle "Cells moved by the top IR ECO (um)"
puts $handle [format "%-44s %-22s %9s %9s %9s %9s" cell master old_x old_y new_x new_y]
puts $handle "none: the clock leaf buffers at the hot spots keep their places, because a moved buffer\
    changes the flat clk spread and the new straps alone meet the IR goal"
close $handle

# Via arrays for the new straps
# The M7/M8 and M8/M9 arrays copy the grid's own, at the same cut pitch,
# with as many cut rows as the narrower M8 strap holds.
set m8_width [dbu $::env(M8_WIDTH)]
set m8_space [dbu $::env(M8_SPACE)]

proc narrow_via {name template side} {
    global block m8_width
    set via [odb::dbVia_create $block $name]
    set original [$block findVia $template]
    if {$original eq "NULL"} {
        error "eco: the grid has no via $template"
    }
    $via setViaGenerateRule [$original getViaGenerateRule]
    set params [$original getViaParams]
    set rows [expr {($m8_width + [$params getYCutSpacing]) / ([$params getYCutSize] + [$params getYCutSpacing])}]
    $params setNumCutRows $rows
    set enclosure [expr {($m8_width - $rows * ([$params getYCutSize] + [$params getYCutSpacing]) \
        + [$params getYCutSpacing]) / 2}]
    if {$side eq "top"} {
        $params setYTopEnclosure $enclosure
    } else {
        $params setYBottomEnclosure $enclosure
    }
    $via setViaParams $params
    return $via
}
set via78_wide [$block findVia $::env(VIA78)]
set via67 [$block findVia $::env(VIA67)]
if {$via78_wide eq "NULL" || $via67 eq "NULL"} {
    error "eco: the grid has no via $::env(VIA78) or $::env(VIA67)"
}
set via78 [narrow_via eco_via7_8 $::env(VIA78) top]
set via89 [narrow_via eco_via8_9 $::env(VIA89) bottom]

# M8 straps
# One strap goes into every gap between the M8 straps that leaves the
# layer's wide-metal spacing on both sides, and one above the top strap. They
# alternate between the rails from the north edge down, VDD first, so that
# each rail gains one strap in the top 10 um, where both hot spots lie.
set grid8 {}
foreach net {VDD VSS} {
    foreach strap [straps $net M8] {
        lappend grid8 [list {*}$strap $net]
    }
}
set grid8 [lsort -integer -index 0 $grid8]
set new8 {}
for {set index 0} {$index < [llength $grid8]} {incr index} {
    lassign [lindex $grid8 $index] low high start end
    if {$index + 1 < [llength $grid8]} {
        set next [lindex $grid8 [expr {$index + 1}] 0]
        set centre [expr {($high + $next) / 2}]
        set room [expr {$next - $high - 2 * $m8_space}]
    } else {
        set centre [expr {$high + $m8_space + $m8_width / 2}]
        set room [expr {[$die yMax] - $high - $m8_space}]
    }
    if {$room < $m8_width} {
        continue
    }
    lappend new8 [list [expr {$centre - $m8_width / 2}] [expr {$centre + $m8_width / 2}] $start $end]
}
set count8 0
set new8 [lmap strap [lreverse $new8] {
    list {*}$strap [expr {[incr count8] % 2 ? "VDD" : "VSS"}]
}]

set layer8 [$tech findLayer M8]
set counts [dict create]
foreach strap $new8 {
    lassign $strap low high start end net
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    odb::dbSBox_create $swire $layer8 $start $low $end $high STRIPE
    set centre [expr {($low + $high) / 2}]
    foreach column [straps $net M9] {
        lassign $column left right bottom top
        if {$bottom <= $low && $top >= $high} {
            odb::dbSBox_create $swire $via89 [expr {($left + $right) / 2}] $centre STRIPE
            dict incr counts via89
        }
    }
    foreach column [straps $net M7] {
        lassign $column left right bottom top
        if {$bottom <= $low && $top >= $high} {
            odb::dbSBox_create $swire $via78 [expr {($left + $right) / 2}] $centre STRIPE
            dict incr counts via78
        }
    }
    dict incr counts m8
}

# M7 straps over the hot region
# Each gap between the M7 straps in the hot region takes one strap of the
# rail other than its west neighbour's, from the spine's lowest row to the
# die's north edge.
set m7_width [dbu $::env(M7_WIDTH)]
set grid7 {}
foreach net {VDD VSS} {
    foreach strap [straps $net M7] {
        if {[lindex $strap 3] >= [$die yMax]} {
            lappend grid7 [list {*}$strap $net]
        }
    }
}
set grid7 [lsort -integer -index 0 $grid7]
set short7 {}
foreach net {VDD VSS} {
    foreach strap [straps $net M7] {
        if {[lindex $strap 3] > $spine_bottom} {
            lappend short7 $strap
        }
    }
}
set new7 {}
set keepout [dbu $::env(M7_KEEPOUT)]
for {set index 0} {$index + 1 < [llength $grid7]} {incr index} {
    lassign [lindex $grid7 $index] left right bottom top net
    set centre [expr {($right + [lindex $grid7 [expr {$index + 1}] 0]) / 2}]
    if {$centre < $hot_left || $centre > $hot_right} {
        continue
    }
    # A gap that holds a partition's own M7 supply shape in the spine is left
    set blocked 0
    foreach strap $short7 {
        if {[lindex $strap 1] > $centre - $m7_width / 2 - $keepout
            && [lindex $strap 0] < $centre + $m7_width / 2 + $keepout} {
            set blocked 1
        }
    }
    if {$blocked} {
        continue
    }
    lappend new7 [list [expr {$centre - $m7_width / 2}] [expr {$centre + $m7_width / 2}] \
        [expr {$net eq "VDD" ? "VSS" : "VDD"}]]
}

# Signal wires under the new M7 straps
# A net is cut when any M7 shape of it comes within the keep-out of a new
# strap, which covers the layer's wide-metal and end-of-line spacing. A strap
# that would cut a clock net is left out, so that the clock trees keep their
# wires and latency.
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set crossing [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
        continue
    }
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        if {"M7" ni $layers || [$shape yMax] <= $spine_bottom - $keepout} {
            continue
        }
        set index 0
        foreach strap $new7 {
            lassign $strap left right
            if {[$shape xMax] > $left - $keepout && [$shape xMin] < $right + $keepout} {
                dict lappend crossing $index $net
            }
            incr index
        }
    }
}
set kept {}
set cut {}
set index 0
foreach strap $new7 {
    set nets [expr {[dict exists $crossing $index] ? [lsort -unique [dict get $crossing $index]] : {}}]
    if {[lsearch -exact [lmap net $nets {$net getSigType}] CLOCK] < 0} {
        lappend kept $strap
        lappend cut {*}$nets
    }
    incr index
}
set cut [lsort -unique $cut]
puts "eco: [llength $kept] of [llength $new7] M7 straps clear of clock wires, [llength $cut] signal nets cut"
set new7 $kept

set layer7 [$tech findLayer M7]
foreach strap $new7 {
    lassign $strap left right net
    set centre [expr {($left + $right) / 2}]
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    odb::dbSBox_create $swire $layer7 $left $spine_bottom $right [$die yMax] STRIPE
    foreach row [straps $net M8] {
        lassign $row low high start end
        if {$low >= $spine_bottom && $start <= $left && $end >= $right} {
            set via [expr {$high - $low == $m8_width ? $via78 : $via78_wide}]
            odb::dbSBox_create $swire $via $centre [expr {($low + $high) / 2}] STRIPE
            dict incr counts via78
        }
    }
    foreach row [straps $net M6] {
        lassign $row low high start end
        if {$low >= $spine_bottom && $high - $low == [dbu $::env(M6_WIDTH)] && $start <= $left && $end >= $right} {
            odb::dbSBox_create $swire $via67 $centre [expr {($low + $high) / 2}] STRIPE
            dict incr counts via67
        }
    }
    dict incr counts m7
}
puts "eco: [dict get $counts m8] M8 straps, [dict get $counts m7] M7 straps,\
    [dict get $counts via89] M8/M9, [dict get $counts via78] M7/M8 and [dict get $counts via67] M6/M7 via arrays"

set handle [open $out/straps.txt w]
puts $handle "New supply straps (um)"
puts $handle [format "%-5s %-4s %10s %10s %10s %10s" layer net x0 y0 x1 y1]
foreach strap $new8 {
    lassign $strap low high start end net
    puts $handle [format "%-5s %-4s %10.3f %10.3f %10.3f %10.3f" M8 $net [microns $start] [microns $low] \
        [microns $end] [microns $high]]
}
foreach strap $new7 {
    lassign $strap left right net
    puts $handle [format "%-5s %-4s %10.3f %10.3f %10.3f %10.3f" M7 $net [microns $left] [microns $spine_bottom] \
        [microns $right] [microns [$die yMax]]]
}
puts $handle "via arrays: M8/M9 [dict get $counts via89], M7/M8 [dict get $counts via78], M6/M7 [dict get $counts via67]"
close $handle

# Routing of the cut nets
# The nets keep their pins, so global routing starts from the stored guides
# and only the cut nets are routed again.
global_route -start_incremental
set handle [open $out/rerouted_nets.txt w]
foreach net $cut {
    puts $handle [$net getName]
    odb::dbWire_destroy [$net getWire]
}
close $handle
global_route -end_incremental
lassign [split $::env(TOP_SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $out/reports/eco_drc.rpt -verbose 1

set unrouted 0
foreach net $cut {
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted} {
    error "eco: $unrouted of the cut nets have no wire after routing"
}
set antennas [check_antennas -report_file $out/reports/eco_antenna.rpt]
puts "eco: $antennas antenna violations"

# Cells after the ECO
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists cell_before($name)]
        || $cell_before($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        incr changed
    } else {
        unset cell_before($name)
    }
}
incr changed [array size cell_before]
if {$changed} {
    error "eco: $changed cells were added, removed, resized or moved"
}
puts "eco: [llength [$block getInsts]] cells, none added, removed, resized or moved"

# Rule check of the whole layout, grid and fill included
drt::check_drc -output_file $out/reports/final_drc.rpt
set handle [open $out/reports/final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "final rule check: $violations violations"
if {$violations} {
    error "eco: $violations rule violations after the ECO"
}

# Final views as the frozen finish writes them
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fillers $out/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
report_corners eco_final
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    > $out/reports/final_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    >> $out/reports/final_paths.txt
