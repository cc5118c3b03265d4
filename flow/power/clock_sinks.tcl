# Units served by each clock buffer and reached by each logic cell of a routed database

read_db $::env(DB)
set block [ord::get_db_block]

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

proc kind_of {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^ICG} $name]} {
        return gate
    } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
        return register
    } elseif {[$master getType] eq "BLOCK"} {
        return macro
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
        return buffer
    }
    return logic
}

# First level of the hierarchy. A cell of the level's own glue logic has no
# dot in its name, but a partition or an SRAM is a unit of its own.
proc unit_of {inst} {
    set name [plain_name $inst]
    set dot [string first . $name]
    if {$dot > 0} {
        return [string range $name 0 [expr {$dot - 1}]]
    } elseif {[kind_of $inst] eq "macro"} {
        return $name
    }
    return top
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [set net [$iterm getNet]] ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

# Clock trees
# A tree starts at every clock net that no buffer drives, and a clock gate's
# output starts a gated tree of its own.
array set clock_units {}
array set clock_state {}

proc clock_walk {net state} {
    global clock_units clock_state
    set units {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set kind [kind_of $inst]
        if {$kind eq "buffer"} {
            set below {}
            foreach output [output_nets $inst] {
                lappend below {*}[clock_walk $output $state]
            }
            set clock_units([plain_name $inst]) [lsort -unique $below]
            set clock_state([plain_name $inst]) $state
            lappend units {*}$below
        } else {
            set clock_state([plain_name $inst]) $state
            lappend units [unit_of $inst]
        }
    }
    lsort -unique $units
}

set roots 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [kind_of [$driver getInst]] eq "buffer"} {
        continue
    }
    if {$driver ne "NULL" && [kind_of [$driver getInst]] eq "gate"} {
        clock_walk $net gated
    } else {
        clock_walk $net free
    }
    incr roots
}
puts "clock trees walked $roots, buffers [array size clock_units]"

# Logic cones
# A net's units are those of the registers, clock gates, macros and ports
# that it reaches through logic. The walk keeps its own stack because the
# deepest arithmetic cones would overflow a recursive one.
array set net_units {}

proc cone_units {start} {
    global net_units
    set stack [list $start]
    array set open {}
    while {[llength $stack] > 0} {
        set net [lindex $stack end]
        set id [$net getId]
        if {[info exists net_units($id)]} {
            set stack [lrange $stack 0 end-1]
            continue
        }
        set open($id) 1
        set units {}
        set pending {}
        if {[llength [$net getBTerms]] > 0} {
            lappend units port
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[kind_of $inst] in {register gate macro}} {
                lappend units [unit_of $inst]
                continue
            }
            foreach output [output_nets $inst] {
                set next [$output getId]
                if {[info exists net_units($next)]} {
                    lappend units {*}$net_units($next)
                } elseif {[info exists open($next)]} {
                    error "combinational loop through net [plain_name $output]"
                } else {
                    lappend pending $output
                }
            }
        }
        if {[llength $pending] > 0} {
            lappend stack {*}$pending
        } else {
            set net_units($id) [lsort -unique $units]
            unset open($id)
            set stack [lrange $stack 0 end-1]
        }
    }
    return $net_units([$start getId])
}

# Listing
# Fill and decap cells carry no signal and are left out.
set out [open $::env(OUT) w]
puts $out "# written by flow/power/clock_sinks.tcl from [file normalize $::env(DB)], block [$block getName]"
puts $out "# buffer NAME free|gated UNIT...; register NAME free|gated|unclocked; gate NAME free|gated|unclocked"
puts $out "# macro NAME; logic NAME UNIT... (units that its outputs reach)"
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    set name [plain_name $inst]
    set kind [kind_of $inst]
    if {$kind eq "buffer" && [info exists clock_units($name)]} {
        puts $out "buffer $name $clock_state($name) [join $clock_units($name)]"
    } elseif {$kind in {register gate}} {
        set state unclocked
        if {[info exists clock_state($name)]} {
            set state $clock_state($name)
        }
        puts $out "$kind $name $state"
    } elseif {$kind eq "macro"} {
        puts $out "macro $name"
    } else {
        set units {}
        foreach output [output_nets $inst] {
            lappend units {*}[cone_units $output]
        }
        puts $out [string trimright "logic $name [join [lsort -unique $units]]"]
    }
    incr count
}
puts $out "# end, $count instances"
close $out
puts "clock sinks written $count instances"
