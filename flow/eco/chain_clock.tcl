# Clock leaf buffers of bsc_chain and the latency of their groups

proc is_buffer {inst} {
    regexp {^BUF} [[$inst getMaster] getName]
}

# Leaf buffers below a net: the buffers of the tree, through its clock gates,
# that drive no other buffer
proc tree_walk {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set output [[$inst findITerm Y] getNet]
            set feeds_buffer 0
            foreach load [$output getITerms] {
                if {![$load isOutputSignal] && [is_buffer [$load getInst]]} {
                    set feeds_buffer 1
                }
            }
            if {!$feeds_buffer} {
                lappend result [$inst getName]
            }
            lappend result {*}[tree_walk $output]
        } elseif {[$inst findITerm GCLK] ne "NULL"} {
            lappend result {*}[tree_walk [[$inst findITerm GCLK] getNet]]
        }
    }
    return $result
}

proc clock_leaf_buffers {} {
    set block [ord::get_db_block]
    set leaf_buffers {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set port [$block findBTerm [get_full_name $source]]
            if {$port eq "NULL"} {
                error "clock [get_name $clock] has a source that is no port"
            }
            lappend leaf_buffers {*}[tree_walk [$port getNet]]
        }
    }
    lsort -unique $leaf_buffers
}

# Latency of a leaf group: the mean arrival at the buffer's loads, the latest
# at the slow corner and the earliest at the fast one (ps)
proc group_latency {name} {
    set inst [[ord::get_db_block] findInst $name]
    set slow 0.0
    set fast 0.0
    set count 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin [sta::db_to_sta_pin $iterm]
        set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
        set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
        incr count
    }
    list [expr {$slow / $count}] [expr {$fast / $count}] $count
}

# Every net of the clock trees, from each source port down to the registers
proc tree_nets {net} {
    set result [list [$net getName]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend result {*}[tree_nets [[$inst findITerm Y] getNet]]
        } elseif {[$inst findITerm GCLK] ne "NULL"} {
            lappend result {*}[tree_nets [[$inst findITerm GCLK] getNet]]
        }
    }
    return $result
}

proc clock_tree_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend nets {*}[tree_nets [[$block findBTerm [get_full_name $source]] getNet]]
        }
    }
    lsort -unique $nets
}
