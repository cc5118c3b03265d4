# Scan chains stitched again in the order of the built clock tree
#
# Neighbours in a chain then hang on the same leaf buffer, so a link's hold
# check sees only the leaf's own wire as unshared clock path. Stitched by place
# alone, neighbours sat on different branches, and the skew and the OCV
# derate on about 100 ps of unshared tree cost most links a hold buffer.
# Each chain keeps its scan_in and scan_out pins with their port buffers, and
# the flops of each clock are shared out again among that clock's chains.

set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Clock tree above a flop: the driving instances from the root down, and the port
proc clock_path {inst} {
    set path {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [list [[lindex $bterms 0] getName] [lreverse $path]]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set parent [$driver getInst]
        lappend path [$parent getName]
        if {[string match ICG* [[$parent getMaster] getName]]} {
            set net [[$parent findITerm CLK] getNet]
        } elseif {[is_repeater $parent]} {
            set net [[$parent findITerm A] getNet]
        } else {
            break
        }
    }
    error "scan restitch: no clock port above [$inst getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chain ends: the net into the first scan input behind scan_in, and the
# repeater input or port that takes the last scan output towards scan_out
proc chain_head {bterm} {
    set net [$bterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list $net $iterm]
            }
            if {[is_repeater $inst]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        set net [expr {$next eq "" ? "NULL" : $next}]
    }
    return ""
}

proc chain_tail {bterm} {
    set net [$bterm getNet]
    set load $bterm
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return $load
        }
        if {![is_repeater $inst]} {
            return ""
        }
        # A repeater that also drives other logic stays on its input net,
        # and only the load on the scan path leaves it
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
            return $load
        }
        set load [$inst findITerm A]
        set net [$load getNet]
    }
    return ""
}

# Depth-first walk of the tree. At each branch the nearest unvisited child
# comes next, by the centre of its flops, so the chain wire stays short.
proc tour {node cursor} {
    global tree_children tree_centre tree_flop
    if {[info exists tree_flop($node)]} {
        return [list [list $tree_flop($node)] $tree_centre($node)]
    }
    set order {}
    set left $tree_children($node)
    while {[llength $left]} {
        set best 0
        set best_distance inf
        set index 0
        foreach child $left {
            lassign $tree_centre($child) x y
            set distance [expr {abs($x - [lindex $cursor 0]) + abs($y - [lindex $cursor 1])}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set child [lindex $left $best]
        set left [lreplace $left $best $best]
        lassign [tour $child $cursor] part cursor
        lappend order {*}$part
    }
    return [list $order $cursor]
}

# Own chains and the clock of each
set chains {}
for {set chain 0} {[set pin [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
    set head [chain_head $pin]
    if {$head eq ""} {
        continue
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set tail [expr {$out eq "NULL" ? "" : [chain_tail $out]}]
    if {$tail eq ""} {
        error "scan restitch: scan_out\[$chain\] is not driven by a scan flop"
    }
    set clock [lindex [clock_path [[lindex $head 1] getInst]] 0]
    lappend chains [list $chain $clock [lindex $head 0] $tail]
}
if {![llength $chains]} {
    error "scan restitch: no chain found behind the scan_in pins"
}

# Tree of each clock over its scan flops
array unset tree_children
array unset tree_centre
array unset tree_flop
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [clock_path $inst] clock path
    set parent "port:$clock"
    foreach node $path {
        if {![info exists tree_children($parent)] || $node ni $tree_children($parent)} {
            lappend tree_children($parent) $node
        }
        set parent $node
    }
    set leaf "flop:[$inst getName]"
    lappend tree_children($parent) $leaf
    set tree_flop($leaf) $inst
    set tree_centre($leaf) [centre $inst]
    lappend flops $inst
}

# Centre of each branch, from the flops below it
proc branch_centre {node} {
    global tree_children tree_centre
    if {[info exists tree_centre($node)]} {
        return [list {*}$tree_centre($node) 1]
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach child $tree_children($node) {
        lassign [branch_centre $child] x y n
        set sum_x [expr {$sum_x + $x * $n}]
        set sum_y [expr {$sum_y + $y * $n}]
        incr count $n
    }
    set tree_centre($node) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    return [list {*}$tree_centre($node) $count]
}

# Old links off: every scan input, and the repeaters that served only them
foreach inst $flops {
    [$inst findITerm SI] disconnect
}
set heads {}
foreach entry $chains {
    [lindex $entry 3] disconnect
    lappend heads [[lindex $entry 2] getName]
}
set removed 1
set removed_total 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        # Spare inverters and buffers have no load either, and are dont-touch
        if {![is_repeater $inst] || [$inst isDoNotTouch]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0
                                  || [$output getName] in $heads)} {
            continue
        }
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr removed
        incr removed_total
    }
}
puts "scan restitch: [llength $flops] scan flops, $removed_total repeaters taken off the old links"

# New links, clock by clock
set port_bottom [expr {[[$block getDieArea] yMax]}]
foreach clock [lsort -unique [lmap entry $chains { lindex $entry 1 }]] {
    set own [lsearch -all -inline -index 1 $chains $clock]
    branch_centre "port:$clock"
    set start [list [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}] $port_bottom]
    set order [lindex [tour "port:$clock" $start] 0]
    set per_chain [expr {([llength $order] + [llength $own] - 1) / [llength $own]}]
    foreach entry $own {
        lassign $entry chain _ link tail
        set members [lrange $order 0 [expr {$per_chain - 1}]]
        set order [lrange $order $per_chain end]
        # SDFH has only QN, so each link inverts, which the patterns allow for
        foreach inst $members {
            [$inst findITerm SI] connect $link
            set output [$inst findITerm QN]
            set link [$output getNet]
            if {$link eq "NULL"} {
                set link [odb::dbNet_create $block "scan_link_[$inst getId]"]
                $output connect $link
            }
        }
        $tail connect $link
        puts "scan restitch: chain $chain in $clock has [llength $members] flops"
    }
}
