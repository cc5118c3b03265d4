# Cell, tap and macro area of one layout database against its core

set summary [open $::env(SUMMARY) w]
if {![file readable $::env(DB)]} {
    puts $summary "problem\tmissing database $::env(DB)"
    close $summary
    error "missing database $::env(DB)"
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set cells 0.0
set taps 0.0
set macros 0.0
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {[regexp {^TAPCELL} [$master getName]]} {
        set taps [expr {$taps + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set cells [expr {$cells + $area}]
        incr count
    }
}
puts $summary [join [list area $core_area $cells $taps $macros $count] "\t"]
puts $summary "done\t1"
close $summary
