# Clock balance of the routed top: procedures for the ECO stage
#
# The tree is balanced on estimated wires. Routed, whole branches can come in
# early: at this outline the spine's east branch reached its registers 15 ps
# before the west one, and the partitions' registers came in 10 to 20 ps before
# the spine's; in another layout they came 15 ps after it. The buffers that
# head early branches are sized down, from the root of the tree to its leaves,
# and those that drive partition pins sized either way. Every buffer size has the same input pin bar,
# so the net above keeps its wires, and only the buffer's own net is routed
# again.

set balance_tolerance 3.0
set spread_bound 30.0
set balance_sizes {BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}

# Partition insertion delay against the slew at its clock pin, from the view
set view [open $::env(CHAIN_LIB)]
set view_text [read $view]
close $view
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $view_text \
        -> template insertion_values]
    || ![regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template] $view_text \
        -> slew_index]} {
    error "clock balance: no max_clock_tree_path table in $::env(CHAIN_LIB)"
}
set slew_index [split $slew_index ,]
set insertion_values [split $insertion_values ,]

proc partition_insertion {slew} {
    global slew_index insertion_values
    for {set i 1} {$i < [llength $slew_index] - 1 && $slew > [lindex $slew_index $i]} {incr i} {}
    set x0 [lindex $slew_index [expr {$i - 1}]]
    set x1 [lindex $slew_index $i]
    set y0 [lindex $insertion_values [expr {$i - 1}]]
    set y1 [lindex $insertion_values $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Clock sinks below a net: register clock pins, and partition clock pins
proc sinks_below {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            lappend sinks {*}[sinks_below [[$inst findITerm Y] getNet]]
        } elseif {[string match ICG* $master]} {
            lappend sinks {*}[sinks_below [[$inst findITerm GCLK] getNet]]
        } elseif {$master eq "bsc_chain" || [regexp {^(SDFH|DFF)} $master]} {
            lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" [expr {$master eq "bsc_chain"}]]
        }
    }
    return $sinks
}

# Mean latency at the slow corner of the sinks below a buffer, a partition pin
# with the partition's own tree, and the worst slew at the buffer's loads
proc branch_figures {buffer sinks} {
    set sum 0.0
    foreach sink $sinks {
        lassign $sink name partition
        set pin [get_pins $name]
        set latency [get_property $pin arrival_max_rise]
        if {$partition} {
            set latency [expr {$latency + [partition_insertion [get_property $pin slew_max]]}]
        }
        set sum [expr {$sum + $latency}]
    }
    set slew 0.0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
    }
    list [expr {$sum / [llength $sinks]}] $slew
}

# Buffers of a clock's tree, from the root down, with the sinks below each.
# A branch with half of the spine's registers or more sets the target and is
# left out.
proc clock_branches {port} {
    global block balance_sizes
    set branches {}
    set root [[$block findBTerm $port] getNet]
    set spine_registers [llength [lsearch -all -index 1 [sinks_below $root] 0]]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^BUF} $master]} {
                set output [[$inst findITerm Y] getNet]
                lappend queue $output
                set sinks [sinks_below $output]
                set registers [llength [lsearch -all -index 1 $sinks 0]]
                if {$master in $balance_sizes && [llength $sinks] && 2 * $registers < $spine_registers} {
                    lappend branches [list $inst $sinks]
                }
            }
        }
    }
    return $branches
}

# Spread of the spine's registers of one clock. Spare flops hold no function
# and stay out of the spread and the targets.
proc register_spread {clock} {
    set latencies {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] ne "bsc_chain" && ![string match spare_g* [get_name $cell]]} {
            lappend latencies [get_property $pin arrival_max_rise]
        }
    }
    expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}
}

# The latest mean of the branches that drive partition pins alone
proc latest_partition {clock} {
    set latest 0.0
    foreach branch [clock_branches $clock] {
        lassign $branch buffer sinks
        if {[llength [lsearch -all -index 1 $sinks 0]] == 0} {
            set latest [expr {max($latest, [lindex [branch_figures $buffer $sinks] 0])}]
        }
    }
    return $latest
}

# A quantile of the spine's register latencies of one clock (0.5 the median)
proc register_quantile {clock share} {
    set latencies {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] ne "bsc_chain" && ![string match spare_g* [get_name $cell]]} {
            lappend latencies [get_property $pin arrival_max_rise]
        }
    }
    lindex [lsort -real $latencies] [expr {int($share * ([llength $latencies] - 1))}]
}

# The size, from the largest allowed down, that brings a branch's mean nearest
# the target, within the tree's slew aim at SS or the slew it has now where
# that is higher. The aim holds sign-off's 60 ps at TT with room to spare.
proc best_size {buffer sinks target largest} {
    global balance_sizes
    set chosen [[$buffer getMaster] getName]
    lassign [branch_figures $buffer $sinks] reached slew_now
    set slew_limit [expr {max($::env(TOP_MAX_SLEW), $slew_now)}]
    foreach size [lrange $balance_sizes [lsearch $balance_sizes $largest] end] {
        replace_cell [get_cells [$buffer getName]] [get_lib_cells */$size]
        lassign [branch_figures $buffer $sinks] mean slew
        if {$slew <= $slew_limit && abs($mean - $target) < abs($reached - $target)} {
            set chosen $size
            set reached $mean
        }
    }
    replace_cell [get_cells [$buffer getName]] [get_lib_cells */$chosen]
    return $chosen
}

# Sizes each branch that misses the target by more than the tolerance, from
# the root down, never above its size from the tree but for the partition
# pins' buffers. The spine's own branches are sized only where asked, since
# each move shifts the port budgets' reference register. Returns the resized
# buffers.
proc balance_branches {clock spine_target partition_target first_sizes spine_too} {
    global balance_tolerance balance_sizes
    set resized {}
    foreach branch [clock_branches $clock] {
        lassign $branch buffer sinks
        set partitions_only [expr {[llength [lsearch -all -index 1 $sinks 0]] == 0}]
        if {!$partitions_only && !$spine_too} {
            continue
        }
        set target [expr {$partitions_only ? $partition_target : $spine_target}]
        set mean [lindex [branch_figures $buffer $sinks] 0]
        if {abs($mean - $target) <= $balance_tolerance} {
            continue
        }
        set name [$buffer getName]
        set before [[$buffer getMaster] getName]
        set largest [expr {[dict exists $first_sizes $name] ? [dict get $first_sizes $name] : $before}]
        # A buffer that drives partition pins alone may also be sized up, as
        # the partitions' registers can come in late as well as early
        if {$partitions_only} {
            set largest [lindex $balance_sizes 0]
        }
        set chosen [best_size $buffer $sinks $target $largest]
        if {$chosen ne $before} {
            lappend resized $buffer
            puts [format "clock balance: %s %s -> %s, %d sinks, mean %.1f -> %.1f ps" \
                $name $before $chosen [llength $sinks] $mean [lindex [branch_figures $buffer $sinks] 0]]
        }
    }
    return $resized
}

# A partition pin that stays early by more than the tolerance once its
# buffer is sized gets a second buffer in front of the pin, sized the same
# way. The tree builder can reach one partition pin 25 ps before the others,
# more than the smallest size that keeps the slew aim can take up. Returns
# the new buffers.
proc delay_partition_pins {clock target} {
    global balance_tolerance balance_sizes block
    set added {}
    foreach branch [clock_branches $clock] {
        lassign $branch buffer sinks
        if {[llength $sinks] != 1 || ![lindex $sinks 0 1]} {
            continue
        }
        set mean [lindex [branch_figures $buffer $sinks] 0]
        if {$target - $mean <= $balance_tolerance} {
            continue
        }
        set pin [lindex $sinks 0 0]
        set inserted [insert_buffer -buffer_cell [lindex $balance_sizes end] -load_pins [list $pin] \
            -buffer_name clkbalance -net_name clkbalance_net]
        set new [$block findInst [get_full_name $inserted]]
        if {$new eq "NULL"} {
            error "clock balance: the buffer in front of $pin is not in the database"
        }
        # The new nets have no wires yet; round two sizes it again on extracted wires
        set chosen [best_size $new $sinks $target [lindex $balance_sizes 0]]
        lappend added $new
        puts [format "clock balance: %s %s in front of %s, mean %.1f -> %.1f ps" [$new getName] $chosen $pin \
            $mean [lindex [branch_figures $new $sinks] 0]]
    }
    return $added
}
