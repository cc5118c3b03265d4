# Stage checks of the SRAMs and the supplies

set block [ord::get_db_block]

# SRAM places
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        error "checks: macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "checks: macro [$inst getName] leaves the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "checks: macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# Supply pins and grid
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "checks: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "checks: $unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
puts "checks: passed"
