# Scan chains, stitched by place after global placement

set block [ord::get_db_block]

# As many chains of equal length as there are scan_in pins
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [$inst getName] $inst]
}
if {$chain_count == 0 || [llength $flops] < 2 * $chain_count} {
    error "scan stitch: $chain_count scan_in pins for [llength $flops] scan flops"
}

# Each chain takes a column of flops and loops through it: south through the
# column's west half and back north through its east half. Both ends then lie
# at the north edge, next to the pins, so the top sees short pin paths.
set flops [lsort -integer -index 0 [lsort -index 2 $flops]]
set per_chain [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
set ordered {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set column [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $column] / 2}]
    set south [lsort -integer -decreasing -index 1 [lrange $column 0 [expr {$half - 1}]]]
    set north [lsort -integer -index 1 [lrange $column $half end]]
    lappend ordered {*}$south {*}$north
}
set flops $ordered

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set link [[$block findBTerm "scan_in\[$chain\]"] getNet]
    # SDFH has only QN, so each link inverts, which the patterns allow for
    foreach flop $members {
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
    set pin [$block findBTerm "scan_out\[$chain\]"]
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
    puts "scan stitch: chain $chain has [llength $members] flops"
}
