# Spare groups for metal-only fixes: cells, tie nets and places
#
# A level sources this file after global placement and calls place_spare_group
# for each point of its grid. Each group is two rows of abutted cells on free
# sites, fixed, with every input of its gates and its flops' D on the group's
# own tie-low cell. Gate outputs stay open. The flops take the level's clock
# and scan enable now and their scan input when the chains are stitched, so
# they shift like every other register. Gates and ties are dont-touch, and so
# are the tie nets; the flops are left free because the tree builder stops on
# a dont-touch sink.

set spare_rows {
    {
        {flop0 SDFHx1_ASAP7_75t_L} {xor XOR2x1_ASAP7_75t_L} {mux AO22x1_ASAP7_75t_L}
        {aoi AOI21x1_ASAP7_75t_L} {oai OAI21x1_ASAP7_75t_L} {tie_low TIELOx1_ASAP7_75t_L}
    }
    {
        {flop1 SDFHx1_ASAP7_75t_L} {nand0 NAND2x1_ASAP7_75t_L} {nand1 NAND2x1_ASAP7_75t_L}
        {nor0 NOR2x1_ASAP7_75t_L} {nor1 NOR2x1_ASAP7_75t_L} {inv0 INVx2_ASAP7_75t_L}
        {inv1 INVx4_ASAP7_75t_L} {buf0 BUFx2_ASAP7_75t_L} {buf1 BUFx4_ASAP7_75t_L}
        {tie_high TIEHIx1_ASAP7_75t_L}
    }
}

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_groups {}

# Rows by their bottom edge, and the spans that fixed cells already take
array unset spare_row
array unset spare_taken
set spare_site_width 0
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set spare_row($y) [list [$box xMin] [$box xMax] [$row getOrient]]
    set spare_taken($y) {}
    set spare_row_height [$box dy]
    set spare_site_width [[$row getSite] getWidth]
}
set spare_row_bottoms [lsort -integer [array names spare_row]]

proc spare_take {y x_lo x_hi} {
    global spare_taken
    if {[info exists spare_taken($y)]} {
        lappend spare_taken($y) [list $x_lo $x_hi]
    }
}

foreach inst [$spare_block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $spare_row_height} {
        spare_take $y [$box xMin] [$box xMax]
    }
}

proc spare_free {y x_lo x_hi} {
    global spare_row spare_taken
    if {![info exists spare_row($y)]} {
        return 0
    }
    lassign $spare_row($y) row_lo row_hi
    if {$x_lo < $row_lo || $x_hi > $row_hi} {
        return 0
    }
    foreach span $spare_taken($y) {
        if {$x_lo < [lindex $span 1] && [lindex $span 0] < $x_hi} {
            return 0
        }
    }
    return 1
}

proc spare_width {cells} {
    global spare_db
    set width 0
    foreach cell $cells {
        incr width [[$spare_db findMaster [lindex $cell 1]] getWidth]
    }
    return $width
}

# Nearest free place for rows of the given widths, stacked from a row bottom,
# searched outward from a point in site steps; returns {x y} or "" if none
proc spare_find_place {x y widths} {
    global spare_row_bottoms spare_row_height spare_site_width spare_row
    set height [expr {[llength $widths] * $spare_row_height}]
    set best ""
    set best_distance 0
    foreach bottom $spare_row_bottoms {
        set dy [expr {abs($bottom + $height / 2 - $y)}]
        if {$best ne "" && $dy >= $best_distance} {
            continue
        }
        lassign $spare_row($bottom) row_lo
        set start [expr {$row_lo + (($x - [lindex $widths 0] / 2 - $row_lo) / $spare_site_width) * $spare_site_width}]
        for {set step 0} {$step < 400} {incr step} {
            set dx [expr {($step + 1) / 2 * $spare_site_width * ($step % 2 ? -1 : 1)}]
            set distance [expr {$dy + abs($dx)}]
            if {$best ne "" && $distance >= $best_distance} {
                break
            }
            set left [expr {$start + $dx}]
            set fits 1
            set row_y $bottom
            foreach width $widths {
                if {![spare_free $row_y $left [expr {$left + $width}]]} {
                    set fits 0
                    break
                }
                incr row_y $spare_row_height
            }
            if {$fits} {
                set best [list $left $bottom]
                set best_distance $distance
                break
            }
        }
    }
    return $best
}

# Places one cell, fixed, in the row's orientation
proc spare_place {inst x y} {
    global spare_row
    $inst setOrient [lindex $spare_row($y) 2]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    spare_take $y [$box xMin] [$box xMax]
}

proc place_spare_group {name x y clock_net} {
    global spare_rows spare_block spare_db spare_row_height spare_groups
    set widths {}
    foreach cells $spare_rows {
        lappend widths [spare_width $cells]
    }
    set place [spare_find_place $x $y $widths]
    if {$place eq ""} {
        error "spares: no free place for group $name near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
    }
    lassign $place left bottom

    set tie_net [odb::dbNet_create $spare_block ${name}_tied_low]
    set scan_enable [$spare_block findNet scan_en]

    set row_y $bottom
    set members {}
    foreach cells $spare_rows {
        set cell_x $left
        foreach cell $cells {
            lassign $cell suffix master_name
            set master [$spare_db findMaster $master_name]
            set inst [odb::dbInst_create $spare_block $master ${name}_$suffix]
            spare_place $inst $cell_x $row_y
            incr cell_x [$master getWidth]
            if {[string match SDFH* $master_name]} {
                [$inst findITerm D] connect $tie_net
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm SE] connect $scan_enable
            } elseif {$suffix eq "tie_low"} {
                [$inst findITerm L] connect $tie_net
                $inst setDoNotTouch 1
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie_net
                    }
                }
                $inst setDoNotTouch 1
            }
            lappend members $inst
        }
        incr row_y $spare_row_height
    }
    $tie_net setDoNotTouch 1
    lappend spare_groups [list $name $left $bottom [expr {$left + [tcl::mathfunc::max {*}$widths]}] $row_y \
        $x $y [$clock_net getName] $members]
}

# Spare list and group list, in microns, for the spare report and the hand-off
proc write_spare_lists {folder} {
    global spare_groups
    set cells [open $folder/spares.csv w]
    puts $cells "group,instance,cell,x_um,y_um,orient"
    set groups [open $folder/spare_groups.csv w]
    puts $groups "group,x_lo_um,y_lo_um,x_hi_um,y_hi_um,target_x_um,target_y_um,clock"
    foreach group $spare_groups {
        lassign $group name x_lo y_lo x_hi y_hi x y clock members
        set row [list $name]
        foreach value [list $x_lo $y_lo $x_hi $y_hi $x $y] {
            lappend row [format %.3f [ord::dbu_to_microns $value]]
        }
        puts $groups [join [concat $row [list $clock]] ,]
        foreach inst $members {
            lassign [$inst getLocation] inst_x inst_y
            puts $cells [join [list $name [$inst getName] [[$inst getMaster] getName] \
                [format %.3f [ord::dbu_to_microns $inst_x]] [format %.3f [ord::dbu_to_microns $inst_y]] \
                [$inst getOrient]] ,]
        }
    }
    close $cells
    close $groups
    puts "spares: [llength $spare_groups] groups written to $folder/spares.csv"
}
