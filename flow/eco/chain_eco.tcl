# bsc_chain IR hot-spot ECO on the frozen routed database
#
# We look for the rail spans where the frozen layout's virus drop peaks, put
# short M5 straps over them between M6 pins of the same net, spread the clock
# leaf buffers that crowd one strap span, and route again only the nets that
# the straps cut or whose pins moved. The netlist stays as it is.

source flow/chain/corners.tcl
source flow/eco/chain_clock.tcl
source $::env(PLAN)
set_thread_count $::env(THREADS)

read_db $::env(FROZEN)/final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(ECO_OUT)
set dbu [$block getDefUnits]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }
proc dbu {microns} { expr {round($microns * $::dbu)} }

# Supply geometry
# Rails are the followpins on M2, straps the M5 stripes, pins the M6 shapes
# of each net's port.
array set rails {}
array set straps {}
array set pins {}
foreach net {VDD VSS} {
    set rails($net) {}
    set straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
                lappend rails($net) [list [$box yCenter] [$box xMin] [$box xMax]]
                set rail_half [expr {[$box getDY] / 2}]
            } elseif {$layer eq "M5" && [$box getWireShapeType] eq "STRIPE"} {
                lappend straps($net) [list [$box xCenter] [$box yMin] [$box yMax]]
            }
        }
    }
    set pins($net) {}
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq [dict get $plan_grid pin_layer]} {
                lappend pins($net) [list [$box yMin] [$box yMax]]
            }
        }
    }
    set pins($net) [lsort -integer -index 0 $pins($net)]
}
set strap_width [dbu [dict get $plan_grid m5_width]]
set strap_spacing [dbu [dict get $plan_grid m5_spacing]]

# The rail of a net at height y that covers x, as {y left right}
proc rail_at {net y x} {
    foreach rail $::rails($net) {
        lassign $rail rail_y left right
        if {$rail_y == $y && $left <= $x && $x <= $right} {
            return $rail
        }
    }
    return {}
}

# The strap span of a rail around x: the nearest straps of the net on either
# side that reach the rail, or the rail's own end where there is none
proc span_of {net rail x} {
    lassign $rail y left right
    set low $left
    set high $right
    set low_end rail
    set high_end rail
    foreach strap $::straps($net) {
        lassign $strap strap_x bottom top
        if {$bottom > $y || $top < $y || $strap_x < $left || $strap_x > $right} {
            continue
        }
        if {$strap_x <= $x && $strap_x >= $low} {
            set low $strap_x
            set low_end strap
        }
        if {$strap_x > $x && $strap_x <= $high} {
            set high $strap_x
            set high_end strap
        }
    }
    list $low $high $low_end $high_end
}

set leaf_buffers [clock_leaf_buffers]
puts "eco: [llength $leaf_buffers] clock leaf buffers"

# The two rails of a cell, as {net y} pairs from its supply pins' geometry
proc cell_rails {inst} {
    set box [$inst getBBox]
    set result {}
    foreach y [list [$box yMin] [$box yMax]] {
        foreach net {VDD VSS} {
            if {[rail_at $net $y [expr {([$box xMin] + [$box xMax]) / 2}]] ne ""} {
                lappend result [list $net $y]
            }
        }
    }
    return $result
}

# Hot spots
# Every pin whose drop in the frozen layout's virus run is at least
# HOT_SHARE of its rail's worst is grouped into the strap span it sits in.
set hot_share $::env(HOT_SHARE)
array set hot {}
foreach net {VDD VSS} {
    set path "$::env(IR_BEFORE)_[string tolower $net].csv"
    set file [open $path]
    gets $file header
    set drops {}
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] < 6 || ![string is double -strict [lindex $fields end]]} {
            error "eco: $path: unreadable line $line"
        }
        set volts [lindex $fields end]
        set drop [expr {$net eq "VDD" ? $::env(SUPPLY) - $volts : $volts}]
        lappend drops [list [join [lrange $fields 0 end-5] ,] [dbu [lindex $fields end-2]] \
            [dbu [lindex $fields end-1]] $drop]
    }
    close $file
    if {[llength $drops] == 0} {
        error "eco: $path holds no voltages"
    }
    set drops [lsort -real -decreasing -index 3 $drops]
    set worst [lindex $drops 0 3]
    foreach entry $drops {
        lassign $entry name x y drop
        if {$drop < $hot_share * $worst} {
            break
        }
        set rail [rail_at $net $y $x]
        if {$rail eq ""} {
            error "eco: $name at [um $x] [um $y] lies on no $net rail"
        }
        set key [list $net $y {*}[lrange [span_of $net $rail $x] 0 1]]
        if {![info exists hot($key)]} {
            set hot($key) [list $name $x $drop [span_of $net $rail $x] $rail {}]
        }
        set inst [$block findInst $name]
        if {$inst ne "NULL" && $name in $leaf_buffers} {
            set cells [lindex $hot($key) 5]
            if {$name ni $cells} {
                lset hot($key) 5 [concat $cells [list $name]]
            }
        }
    }
    puts [format "eco: %s worst drop %.2f mV, hot spots from %.2f mV" $net [expr {1e3 * $worst}] \
        [expr {1e3 * $hot_share * $worst}]]
}

file mkdir $out
set report [open $out/hot_spots.txt w]
puts $report "# Written by the chain ECO stage from the frozen layout's virus IR run"
puts $report [format "# %-36s %-5s %9s %9s %9s %-17s %7s  %s" cell rail x_um y_um drop_mV span_um leaves why]
set hot_keys [lsort -command {apply {{a b} {
    expr {[lindex $::hot($a) 2] < [lindex $::hot($b) 2] ? 1 : -1}
}}} [array names hot]]
foreach key $hot_keys {
    lassign $key net y low high
    lassign $hot($key) name x drop span rail cells
    lassign $span - - low_end high_end
    if {$low_end eq "rail" || $high_end eq "rail"} {
        set end_x [expr {$low_end eq "rail" ? $low : $high}]
        set strap_x [expr {$low_end eq "rail" ? $high : $low}]
        set why [format "rail end %.2f um past the last strap" [expr {abs($end_x - $strap_x) / double($dbu)}]]
    } else {
        set why [format "between straps %.2f um apart" [expr {($high - $low) / double($dbu)}]]
    }
    if {[llength $cells]} {
        append why ", clock leaf buffers [join $cells { }]"
    }
    puts $report [format "%-38s %-5s %9s %9s %9.3f %-17s %7d  %s" $name $net [um $x] [um $y] \
        [expr {1e3 * $drop}] "[um $low]-[um $high]" [llength $cells] $why]
}
close $report
puts "eco: [llength $hot_keys] hot spots"

# New straps
# Each hot span gets an M5 strap of its net near the worst pin, running
# between the two M6 pins of the net around the rail, or from one of them to
# the hot rail where every full strap would cut a clock net. It takes the
# grid's own via stacks down to the rails of the net that it crosses and the
# grid's M5 to M6 via at its pins.
proc block_via {bottom} {
    foreach via [$::block getVias] {
        if {[[$via getBottomLayer] getName] eq $bottom} {
            return $via
        }
    }
    error "eco: no via from $bottom in the grid"
}
set stack_vias [list [block_via M2] [block_via M3] [block_via M4]]
set pin_via [block_via M5]
set stack_fill {}
foreach box [[$block findNet VSS] getSWires] {
    foreach shape [$box getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M3"} {
            set stack_fill [list [expr {[$shape xMin] - [$shape xCenter]}] [expr {[$shape yMin] - [$shape yCenter]}] \
                [expr {[$shape xMax] - [$shape xCenter]}] [expr {[$shape yMax] - [$shape yCenter]}]]
            break
        }
    }
    if {$stack_fill ne ""} {
        break
    }
}
if {$stack_fill eq ""} {
    error "eco: no M3 fill at the grid's via stacks"
}

# A strap at x must keep the M5 spacing to every other M5 supply shape and
# its vias must sit inside the rail
set via_half 0
foreach via $stack_vias {
    foreach box [$via getBoxes] {
        set via_half [expr {max($via_half, -[$box xMin], [$box xMax])}]
    }
}
proc strap_fits {x bottom top rail} {
    lassign $rail - left right
    if {$x - $::via_half < $left || $x + $::via_half > $right} {
        return 0
    }
    foreach net {VDD VSS} {
        foreach strap $::straps($net) {
            lassign $strap strap_x strap_bottom strap_top
            if {$strap_bottom > $top || $strap_top < $bottom} {
                continue
            }
            if {abs($strap_x - $x) < $::strap_width + $::strap_spacing} {
                return 0
            }
        }
    }
    return 1
}

set footprints {}
set added_straps {}
proc via_shapes {via x y} {
    set shapes {}
    foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $shapes
}

proc strap_rails {net x bottom top} {
    set half [expr {$::strap_width / 2}]
    set ys {}
    foreach rail $::rails($net) {
        lassign $rail rail_y left right
        if {$rail_y >= $bottom && $rail_y <= $top && $x - $half >= $left && $x + $half <= $right} {
            lappend ys $rail_y
        }
    }
    return $ys
}

# The M5 strap of a net at x with the vias up to its two pins, and the via
# stack at one rail
proc strap_footprint {x bottom top pin_ys} {
    set half [expr {$::strap_width / 2}]
    set shapes [list [list M5 [expr {$x - $half}] $bottom [expr {$x + $half}] $top]]
    foreach y $pin_ys {
        lappend shapes {*}[via_shapes $::pin_via $x $y]
    }
    return $shapes
}

proc stack_footprint {x y} {
    set shapes {}
    foreach via $::stack_vias {
        lappend shapes {*}[via_shapes $via $x $y]
    }
    return $shapes
}

# Shapes of signal wires and vias as {layers left bottom right top}
proc shape_layers {shape} {
    if {![$shape isVia]} {
        return [list [[$shape getTechLayer] getName]]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}
set iterator [odb::dbWireShapeItr]
set wire_shape [odb::dbShape]
proc wire_shapes {net left bottom right top} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set box [$wire getBBox]
    if {[$box xMin] > $right || [$box xMax] < $left || [$box yMin] > $top || [$box yMax] < $bottom} {
        return {}
    }
    set shapes {}
    $::iterator begin $wire
    while {[$::iterator next $::wire_shape]} {
        set shape $::wire_shape
        if {[$shape xMin] <= $right && [$shape xMax] >= $left && [$shape yMin] <= $top && [$shape yMax] >= $bottom} {
            lappend shapes [list [shape_layers $shape] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

proc collides {footprint obstacles {margin ""}} {
    if {$margin eq ""} {
        set margin $::cut_margin
    }
    foreach new $footprint {
        lassign $new layer left bottom right top
        foreach obstacle $obstacles {
            lassign $obstacle layers other_left other_bottom other_right other_top
            if {$layer in $layers && $other_left < $right + $margin && $other_right > $left - $margin
                && $other_bottom < $top + $margin && $other_top > $bottom - $margin} {
                return 1
            }
        }
    }
    return 0
}

# Cost of cutting clock nets, or of running beside them: a leaf net delays
# only its own group, a net higher in the tree every group below it
proc cut_cost {footprint obstacles {margin ""}} {
    set hit {}
    foreach obstacle $obstacles {
        lassign $obstacle layers left bottom right top name weight
        if {[dict exists $hit $name]} {
            continue
        }
        if {[collides $footprint [list [lrange $obstacle 0 4]] $margin]} {
            dict set hit $name $weight
        }
    }
    set cost 0
    foreach weight [dict values $hit] {
        incr cost $weight
    }
    return $cost
}

# Clock nets that a strap may cut, with the cost of routing each again
set cut_margin [dbu $::env(CUT_MARGIN)]
set near_margin [dbu $::env(NEAR_MARGIN)]
set clock_nets {}
foreach name [clock_tree_nets] {
    set net [$block findNet $name]
    set weight 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && ([is_buffer $inst] || [$inst findITerm GCLK] ne "NULL")} {
            set weight 100
        }
    }
    lappend clock_nets [list $net $weight]
}

# Rail-end bridges
# Beside an SRAM a rail stops at the row's end, and a strap of its net may
# run through the SRAM's halo just past it. Where no strap can go at a hot
# rail end, the rail is carried on M2 to that strap and joined to it with the
# grid's via stack, if that cuts no clock net above the leaves.
set bridge_reach [dbu $::env(BRIDGE_REACH)]
set added_bridges {}
proc rail_bridge {net y rail span obstacles} {
    lassign $rail - left right
    lassign $span - - low_end high_end
    foreach strap $::straps($net) {
        lassign $strap strap_x bottom top
        if {$bottom > $y || $top < $y} {
            continue
        }
        if {$high_end eq "rail" && $strap_x > $right && $strap_x - $right <= $::bridge_reach} {
            set from $right
            set to [expr {$strap_x + $::via_half}]
        } elseif {$low_end eq "rail" && $strap_x < $left && $left - $strap_x <= $::bridge_reach} {
            set from [expr {$strap_x - $::via_half}]
            set to $left
        } else {
            continue
        }
        set footprint [list [list M2 $from [expr {$y - $::rail_half}] $to [expr {$y + $::rail_half}]]]
        lappend footprint {*}[stack_footprint $strap_x $y]
        set cost [cut_cost $footprint $obstacles]
        if {$cost <= $::env(CUT_COST_LIMIT)} {
            return [list $strap_x $from $to $footprint $cost]
        }
    }
    return {}
}

proc add_bridge {net y rail bridge} {
    lassign $bridge strap_x from to footprint cost
    set swire [odb::dbSWire_create [$::block findNet $net] ROUTED]
    odb::dbSBox_create $swire [$::tech findLayer M2] $from [expr {$y - $::rail_half}] $to [expr {$y + $::rail_half}] \
        FOLLOWPIN
    foreach via $::stack_vias {
        odb::dbSBox_create $swire $via $strap_x $y STRIPE
    }
    lassign $::stack_fill fill_left fill_bottom fill_right fill_top
    odb::dbSBox_create $swire [$::tech findLayer M3] [expr {$strap_x + $fill_left}] [expr {$y + $fill_bottom}] \
        [expr {$strap_x + $fill_right}] [expr {$y + $fill_top}] DRCFILL
    set margin [dbu 1.0]
    lappend ::footprints [list [expr {$from - $margin}] [expr {$y - $margin}] [expr {$to + $margin}] \
        [expr {$y + $margin}] $footprint]
    set index 0
    foreach entry $::rails($net) {
        lassign $entry rail_y left right
        if {$rail_y == $y && $left <= $to && $right >= $from} {
            lset ::rails($net) $index [list $y [expr {min($left, $from)}] [expr {max($right, $to)}]]
        }
        incr index
    }
    lappend ::added_bridges [list $net $y $from $to $strap_x $cost]
    puts "eco: $net rail at y [um $y] carried on M2 from [um $from] to [um $to] um, to the strap at x [um $strap_x],\
        clock costs $cost cut"
}

set track_step [dbu 0.048]
set near_strap [dbu $::env(NEAR_STRAP)]
foreach key $hot_keys {
    lassign $key net y
    lassign $hot($key) name hot_x drop span rail
    lassign [span_of $net $rail $hot_x] low high low_end high_end
    if {($low_end eq "strap" && $hot_x - $low <= $near_strap) || ($high_end eq "strap" && $high - $hot_x <= $near_strap)} {
        puts "eco: $net hot spot at [um $hot_x] [um $y] lies within $::env(NEAR_STRAP) um of a strap"
        continue
    }
    set below {}
    set above {}
    foreach pin $pins($net) {
        lassign $pin pin_bottom pin_top
        if {$pin_top < $y} {
            set below $pin
        } elseif {$pin_bottom > $y && $above eq ""} {
            set above $pin
        }
    }
    if {$below eq "" || $above eq ""} {
        puts "eco: $net hot spot at [um $hot_x] [um $y] has no $net pin on both sides, no strap"
        continue
    }
    set below_y [expr {([lindex $below 0] + [lindex $below 1]) / 2}]
    set above_y [expr {([lindex $above 0] + [lindex $above 1]) / 2}]
    set reach [expr {40 * $track_step + $strap_width}]
    set obstacles {}
    foreach entry $clock_nets {
        lassign $entry clock_net weight
        foreach shape [wire_shapes $clock_net [expr {$hot_x - $reach}] [lindex $below 0] [expr {$hot_x + $reach}] \
                [lindex $above 1]] {
            lappend obstacles [concat $shape [list [$clock_net getName] $weight]]
        }
    }

    # The strap, its pin vias and the stack at the hot rail are needed, and
    # the other stacks go only where they cut no clock net. The place that
    # cuts the cheapest clock nets wins, then the one with the cheapest clock
    # nets beside it, then the nearest to the hot pin. A strap beside a clock
    # wire adds to its load: 1 fF on a clock gate's net made its eight leaf
    # groups 1.3 ps later at the slow corner. Where
    # every place of a strap from pin to pin cuts a clock net, a strap from one
    # pin down to the hot rail is tried as well.
    set end [expr {$strap_width / 2}]
    set spans [list [list [lindex $below 0] [lindex $above 1] [list $below_y $above_y] "pin to pin"] \
        [list [lindex $below 0] [expr {$y + $end}] [list $below_y] "pin below to the hot rail"] \
        [list [expr {$y - $end}] [lindex $above 1] [list $above_y] "hot rail to the pin above"]]
    set chosen {}
    set best {}
    foreach span $spans {
        lassign $span span_bottom span_top span_pins
        for {set step 0} {$step < 40} {incr step} {
            foreach x [lsort -unique [list [expr {$hot_x - $step * $track_step}] [expr {$hot_x + $step * $track_step}]]] {
                if {$x <= $low || $x >= $high || ![strap_fits $x $span_bottom $span_top $rail]} {
                    continue
                }
                set footprint [concat [strap_footprint $x $span_bottom $span_top $span_pins] [stack_footprint $x $y]]
                set cost [cut_cost $footprint $obstacles]
                set near [cut_cost $footprint $obstacles $near_margin]
                if {$best eq "" || $cost < $best || ($cost == $best && $near < $best_near)} {
                    set best $cost
                    set best_near $near
                    set chosen $x
                    set chosen_span $span
                }
            }
        }
        if {$best ne "" && $best == 0 && $best_near == 0} {
            break
        }
    }
    if {$chosen eq "" || $best > $::env(CUT_COST_LIMIT) || $best_near > $::env(NEAR_COST_LIMIT)} {
        set bridge [rail_bridge $net $y $rail [span_of $net $rail $hot_x] $obstacles]
        if {$bridge ne ""} {
            add_bridge $net $y $rail $bridge
            continue
        }
    }
    if {$chosen eq ""} {
        puts "eco: no room for a $net strap in the span of [um $hot_x] [um $y]"
        continue
    }
    if {$best <= $::env(CUT_COST_LIMIT) && $best_near > $::env(NEAR_COST_LIMIT)} {
        puts "eco: every $net strap in the span of [um $hot_x] [um $y] runs beside clock nets of cost $best_near, no strap"
        continue
    }
    if {$best > $::env(CUT_COST_LIMIT)} {
        lassign $chosen_span bottom top pin_ys kind
        set footprint [concat [strap_footprint $chosen $bottom $top $pin_ys] [stack_footprint $chosen $y]]
        set cut {}
        foreach obstacle $obstacles {
            if {[collides $footprint [list [lrange $obstacle 0 4]]]} {
                lappend cut "[lindex $obstacle 5] on [lindex $obstacle 0]"
            }
        }
        puts "eco: every $net strap in the span of [um $hot_x] [um $y] cuts clock nets of cost $best, no strap;\
            the cheapest, at x [um $chosen] ($kind), cuts [join [lsort -unique $cut] {, }]"
        continue
    }
    lassign $chosen_span bottom top pin_ys kind
    set rail_ys {}
    foreach rail_y [strap_rails $net $chosen $bottom $top] {
        if {$rail_y == $y || [cut_cost [stack_footprint $chosen $rail_y] $obstacles] == 0} {
            lappend rail_ys $rail_y
        }
    }
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    set half [expr {$strap_width / 2}]
    odb::dbSBox_create $swire [$tech findLayer M5] [expr {$chosen - $half}] $bottom [expr {$chosen + $half}] $top STRIPE
    set footprint [strap_footprint $chosen $bottom $top $pin_ys]
    foreach rail_y $rail_ys {
        lappend footprint {*}[stack_footprint $chosen $rail_y]
        foreach via $stack_vias {
            odb::dbSBox_create $swire $via $chosen $rail_y STRIPE
        }
        lassign $stack_fill fill_left fill_bottom fill_right fill_top
        odb::dbSBox_create $swire [$tech findLayer M3] [expr {$chosen + $fill_left}] [expr {$rail_y + $fill_bottom}] \
            [expr {$chosen + $fill_right}] [expr {$rail_y + $fill_top}] DRCFILL
    }
    foreach pin_y $pin_ys {
        odb::dbSBox_create $swire $pin_via $chosen $pin_y STRIPE
    }
    lappend footprints [list [expr {$chosen - $reach}] $bottom [expr {$chosen + $reach}] $top $footprint]
    lappend straps($net) [list $chosen $bottom $top]
    lappend added_straps [list $net $chosen $bottom $top [llength $rail_ys] $best $best_near $kind]
    puts "eco: $net strap at x [um $chosen] from [um $bottom] to [um $top] um ($kind), [llength $rail_ys] rail stacks, clock costs $best cut, $best_near beside"
}

# Clock leaf spreading
# Fill comes out first, so that its sites count as free, and goes back after
# routing as in the finish stage.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fillers} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "eco: $removed fill cells removed"

# Occupied intervals of each row
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
array set occupied {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    lappend occupied([$box yMin]) [list [$box xMin] [$box xMax] [$inst getName]]
}
array set row_extent {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_extent([$box yMin]) [list [$box xMin] [$box xMax]]
}

proc is_free {y left right self} {
    if {![info exists ::row_extent($y)]} {
        return 0
    }
    lassign $::row_extent($y) row_left row_right
    if {$left < $row_left || $right > $row_right} {
        return 0
    }
    foreach entry $::occupied($y) {
        lassign $entry other_left other_right name
        if {$name ne $self && $other_left < $right && $left < $other_right} {
            return 0
        }
    }
    return 1
}

# Span keys of a cell at x on its rails
proc span_keys {inst x} {
    set box [$inst getBBox]
    set center [expr {$x + [$box getDX] / 2}]
    set keys {}
    foreach pair [cell_rails $inst] {
        lassign $pair net y
        set rail [rail_at $net $y $center]
        lappend keys [list $net $y {*}[lrange [span_of $net $rail $center] 0 1]]
    }
    return $keys
}

proc strap_distance {inst x} {
    set box [$inst getBBox]
    set center [expr {$x + [$box getDX] / 2}]
    set total 0
    foreach pair [cell_rails $inst] {
        lassign $pair net y
        set rail [rail_at $net $y $center]
        lassign [span_of $net $rail $center] low high low_end high_end
        set nearest 1e9
        if {$low_end eq "strap"} {
            set nearest [expr {$center - $low}]
        }
        if {$high_end eq "strap"} {
            set nearest [expr {min($nearest, $high - $center)}]
        }
        set total [expr {max($total, $nearest)}]
    }
    return $total
}

proc siblings {name} {
    set inst [$::block findInst $name]
    set result {}
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        set other [[$iterm getInst] getName]
        if {![$iterm isOutputSignal] && $other in $::leaf_buffers} {
            lappend result $other
        }
    }
    return $result
}

global_route -start_incremental
estimate_parasitics -placement
array set latency {}
foreach name $leaf_buffers {
    set latency($name) [group_latency $name]
}

set hot_cells {}
foreach key $hot_keys {
    lappend hot_cells {*}[lindex $hot($key) 5]
}
set latency_limit $::env(LATENCY_LIMIT)
set max_move [dbu $::env(MAX_MOVE)]
set moves {}
set rejected 0

# A leaf buffer moves when another leaf buffer shares one of its strap spans,
# or when it sat at a hot spot and is still far from a strap. A move must
# leave it alone in its spans, closer to the straps, and every group on its
# input net within the latency limit at both corners.
foreach name $leaf_buffers {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x0 y0
    set own [span_keys $inst $x0]
    set crowded 0
    foreach other $leaf_buffers {
        if {$other eq $name} {
            continue
        }
        set other_inst [$block findInst $other]
        foreach key [span_keys $other_inst [lindex [$other_inst getLocation] 0]] {
            if {$key in $own} {
                set crowded 1
            }
        }
    }
    set far [expr {$name in $hot_cells && [strap_distance $inst $x0] > $near_strap}]
    if {!$crowded && !$far} {
        continue
    }
    set width [[$inst getBBox] getDX]
    set candidates {}
    for {set offset $site_width} {$offset <= $max_move} {incr offset $site_width} {
        foreach x [list [expr {$x0 - $offset}] [expr {$x0 + $offset}]] {
            if {[is_free $y0 $x [expr {$x + $width}] $name]} {
                lappend candidates $x
            }
        }
    }
    set before_distance [strap_distance $inst $x0]
    set group [concat [list $name] [siblings $name]]
    set done 0
    foreach x $candidates {
        set keys [span_keys $inst $x]
        set alone 1
        foreach other $leaf_buffers {
            if {$other eq $name} {
                continue
            }
            set other_inst [$block findInst $other]
            foreach key [span_keys $other_inst [lindex [$other_inst getLocation] 0]] {
                if {$key in $keys} {
                    set alone 0
                }
            }
        }
        if {!$alone || [strap_distance $inst $x] > $before_distance} {
            continue
        }
        $inst setLocation $x $y0
        estimate_parasitics -placement
        set worst_shift 0.0
        foreach member [lsort -unique $group] {
            lassign $latency($member) slow fast
            lassign [group_latency $member] new_slow new_fast
            set worst_shift [expr {max($worst_shift, abs($new_slow - $slow), abs($new_fast - $fast))}]
        }
        if {$worst_shift > $latency_limit} {
            $inst setLocation $x0 $y0
            incr rejected
            continue
        }
        lappend moves [list $name [[$inst getMaster] getName] $x0 $y0 $x $y0 $worst_shift \
            [expr {$crowded ? "shared a strap span" : "hot spot far from a strap"}]]
        set entries {}
        foreach entry $occupied($y0) {
            if {[lindex $entry 2] eq $name} {
                lset entry 0 $x
                lset entry 1 [expr {$x + $width}]
            }
            lappend entries $entry
        }
        set occupied($y0) $entries
        set done 1
        break
    }
    if {!$done} {
        puts "eco: $name kept in place, no free site within [um $max_move] um meets the rules"
    }
}
estimate_parasitics -placement
puts "eco: [llength $moves] clock leaf buffers moved, $rejected trial places rejected on latency"

# Legal places for the moved cells, with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach move $moves {
    [$block findInst [lindex $move 0]] setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach move $moves {
    lassign $move name - - - x y
    if {[[$block findInst $name] getLocation] ne [list $x $y]} {
        error "eco: legalisation moved $name off its chosen place"
    }
}

set report [open $out/moved_cells.txt w]
puts $report "# Written by the chain ECO stage: clock leaf buffers moved, places in um"
puts $report [format "# %-30s %-20s %9s %9s %9s %9s %9s  %s" cell master old_x old_y new_x new_y shift_ps why]
foreach move $moves {
    lassign $move name master x0 y0 x y shift why
    puts $report [format "%-32s %-20s %9s %9s %9s %9s %9.3f  %s" $name $master [um $x0] [um $y0] [um $x] [um $y] \
        $shift $why]
}
close $report

# Nets to route again
# Every signal net whose wires or vias come within the margin of a new supply
# shape loses its wires. The nets of moved cells keep theirs, because the
# incremental global route takes off only the parts at the moved pins, and the
# rest of each clock net keeps its shape.
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    foreach entry $footprints {
        lassign $entry left bottom right top footprint
        set shapes [wire_shapes $net $left $bottom $right $top]
        if {[llength $shapes] && [collides $footprint $shapes]} {
            lappend touched [$net getName]
            break
        }
    }
}
set cut_nets [llength $touched]
set moved_nets {}
foreach move $moves {
    foreach iterm [[$block findInst [lindex $move 0]] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend moved_nets [$net getName]
        }
    }
}
set touched [lsort -unique $touched]
set moved_nets [lsort -unique $moved_nets]
puts "eco: $cut_nets signal nets cut by the new straps, [llength $moved_nets] nets of moved cells"

set report [open $out/straps.txt w]
puts $report "# Written by the chain ECO stage: M5 straps added, places in um"
puts $report "# The costs count 1 for each leaf clock net and 100 for each clock net higher in the tree that the"
puts $report "# strap cuts, or that runs within $::env(NEAR_MARGIN) um of it."
puts $report [format "# %-4s %9s %9s %9s %6s %8s %8s  %s" net x_um bottom_um top_um stacks cut_cost near_cost span]
foreach strap $added_straps {
    lassign $strap net x bottom top stacks cost near kind
    puts $report [format "%-6s %9s %9s %9s %6d %8d %8d  %s" $net [um $x] [um $bottom] [um $top] $stacks $cost $near $kind]
}
foreach bridge $added_bridges {
    lassign $bridge net y from to strap_x cost
    puts $report [format "# %-4s rail at y %s um carried on M2 from %s to %s um, to the strap at x %s um, cut cost %d" \
        $net [um $y] [um $from] [um $to] [um $strap_x] $cost]
}
puts $report "# nets cut and routed again: [join $touched { }]"
puts $report "# nets of moved cells: [join $moved_nets { }]"
close $report

# Routing of the touched nets
lassign [split $plan_signal_layers -] bottom_layer top_layer
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $out/route_drc.rpt -verbose 1
set unrouted {}
foreach name [concat $touched $moved_nets] {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "eco: [llength $unrouted] nets left without wires, such as [lindex $unrouted 0]"
}
check_antennas -report_file $out/antenna.rpt

# Fill and checks as in the finish stage
filler_placement $fillers
global_connect
check_placement -verbose
source flow/chain/checks.tcl

drt::check_drc -output_file $out/final_drc.rpt
set report [open $out/final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "final rule check: $violations violations"
if {$violations} {
    error "eco: $violations rule violations after the ECO"
}

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fillers $out/final.v

# Timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
report_corners final
foreach corner {slow fast} {
    report_clock_skew -corner $corner -digits 1
    report_clock_latency -corner $corner -digits 1
}
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    > $out/final_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    >> $out/final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "eco: done"
