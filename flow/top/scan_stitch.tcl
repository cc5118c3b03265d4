# Scan chains of the top's own flops, stitched by place after global placement
#
# Each chain stays in one clock domain: scan_in[32] and [33] take the clk
# flops, scan_in[34] the reg_clk flops. A chain runs east through one slab of
# the spine and comes back west through the slab below, so that both of its
# ends lie near the test pins on the west edge.

set block [ord::get_db_block]

# Clock port behind a pin, through the tree's buffers and the clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set domains [dict create clk {32 33} reg_clk {34}]
set flops [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $flops $source]} {
        error "scan stitch: [$inst getName] is clocked from '$source', not clk or reg_clk"
    }
    set box [$inst getBBox]
    dict lappend flops $source [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName] $inst]
}

# Chain order: slabs of equal count from north to south, two a chain
proc chain_order {members chain_count} {
    set members [lsort -integer -decreasing -index 1 [lsort -index 2 $members]]
    set slabs [expr {2 * $chain_count}]
    set size [expr {([llength $members] + $slabs - 1) / $slabs}]
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set out [lrange $members [expr {2 * $chain * $size}] [expr {(2 * $chain + 1) * $size - 1}]]
        set back [lrange $members [expr {(2 * $chain + 1) * $size}] [expr {(2 * $chain + 2) * $size - 1}]]
        lappend chains [concat [lsort -integer -index 0 $out] [lsort -integer -decreasing -index 0 $back]]
    }
    return $chains
}

dict for {domain ports} $domains {
    set members [dict get $flops $domain]
    if {[llength $members] < [llength $ports]} {
        error "scan stitch: [llength $members] scan flops in $domain for [llength $ports] chains"
    }
    foreach port $ports order [chain_order $members [llength $ports]] {
        set link [[$block findBTerm "scan_in\[$port\]"] getNet]
        if {$link eq "NULL"} {
            error "scan stitch: scan_in\[$port\] has no net"
        }
        # SDFH has only QN, so each link inverts, which the patterns allow for
        foreach flop $order {
            set inst [lindex $flop 3]
            [$inst findITerm SI] connect $link
            set output [$inst findITerm QN]
            set link [$output getNet]
            if {$link eq "NULL"} {
                set link [odb::dbNet_create $block "scan_link_[$inst getId]"]
                $output connect $link
            }
        }

        # scan_out is tied low in the RTL, so the pin leaves its tie cell
        set pin [$block findBTerm "scan_out\[$port\]"]
        set tied [$pin getNet]
        $pin disconnect
        $pin connect $link
        if {$tied ne "NULL"} {
            foreach iterm [$tied getITerms] {
                set driver [$iterm getInst]
                if {[string match TIE* [[$driver getMaster] getName]] && [$tied getITermCount] == 1} {
                    odb::dbInst_destroy $driver
                }
            }
            if {[$tied getITermCount] == 0 && [$tied getBTermCount] == 0} {
                odb::dbNet_destroy $tied
            }
        }
        puts "scan stitch: chain $port in $domain has [llength $order] flops"
    }
}
