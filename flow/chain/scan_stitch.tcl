# Scan chains, stitched by place after global placement

set block [ord::get_db_block]

# Flops in a serpentine through bands of 20 rows, north to south
set band [$block micronsToDbu 5.4]

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set band_number [expr {([$box yMax] - 1) / $band}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend flops [list [expr {-$band_number}] [expr {$band_number % 2 ? -$x : $x}] [$inst getName] $inst]
}
set flops [lsort -index 2 $flops]
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

# As many chains of equal length as there are scan_in pins
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {$chain_count == 0 || [llength $flops] < $chain_count} {
    error "scan stitch: $chain_count scan_in pins for [llength $flops] scan flops"
}

set per_chain [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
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
