# Spare flops and the partition's clock tree
#
# A spare flop stands alone on its grid point, often in an empty corner of
# the rows, and the tree builder then gives it a short branch of its own: in
# the first layout with spares they were the partition's earliest registers,
# 4 to 6 ps before the rest. Their clock pins are therefore taken off before
# the tree is built and put back on the nearest free-running leaf net of
# their clock afterwards, so each spare flop arrives with its neighbours.
# The top does not do this, since at the spine's ends the nearest leaf is
# over 100 um away, and a spare flop put there came 70 ps late.

proc spare_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match spare_g* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Takes every spare flop's clock pin off its net; returns {flop port} pairs
proc spare_clocks_off {block} {
    set pairs {}
    foreach flop [spare_flops $block] {
        set pin [$flop findITerm CLK]
        set root [spare_clock_root [$pin getNet]]
        if {$root eq ""} {
            error "spare clocks: [$flop getName] is not on a free-running clock"
        }
        lappend pairs [list $flop $root]
        $pin disconnect
    }
    puts "spare clocks: [llength $pairs] spare flops off the clock before the tree is built"
    return $pairs
}

# Clock port above a net, through buffers, or "" where an ICG or other cell
# lies on the way, so that only free-running nets qualify
proc spare_clock_root {net} {
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Puts each spare flop on the leaf net of its clock whose driving buffer is
# nearest, among the free-running nets that clock other flops
proc spare_clocks_on {block pairs} {
    set leaves {}
    set seen {}
    foreach inst [$block getInsts] {
        if {![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]] || [string match spare_g* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set root [spare_clock_root $net]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$root eq "" || $driver eq ""} {
            continue
        }
        lassign [$driver getLocation] x y
        lappend leaves [list $root $net $x $y]
    }
    foreach pair $pairs {
        lassign $pair flop clock
        lassign [$flop getLocation] flop_x flop_y
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            lassign $leaf root net x y
            if {$root ne $clock} {
                continue
            }
            set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "spare clocks: no free-running leaf net of $clock for [$flop getName]"
        }
        [$flop findITerm CLK] connect $best
    }
    puts "spare clocks: [llength $pairs] spare flops on the nearest leaf nets of their clocks"
}
