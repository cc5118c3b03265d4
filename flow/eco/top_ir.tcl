# Static IR estimate of the top at the sign-off's powers, both rails

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)
set block [ord::get_db_block]

# Wire resistance
# M8 and M9 take the same 0.401 ohm per square as M7, as the sign-off does.
source $::env(RC_SCRIPT)
set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE)

# Cell powers
# The power list names cells without the database's escapes.
array set cells {}
foreach inst [$block getInsts] {
    set cells([string map {\\ {}} [$inst getName]]) $inst
}
set powers [open $::env(OUT)_powers.txt]
set count 0
set missing 0
while {[gets $powers line] >= 0} {
    lassign [split $line] name watts
    if {![info exists cells($name)]} {
        incr missing
        continue
    }
    set_pdnsim_inst_power -inst [$cells($name) getName] -power $watts
    incr count
}
close $powers
if {$missing > 0} {
    puts "eco ir: $missing cells of the power list are not in the database"
    exit 1
}

# Partitions
set partition_file [open $::env(OUT)_partition.txt]
set partition_watts [string trim [read $partition_file]]
close $partition_file
set partitions 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION_CELL)} {
        set_pdnsim_inst_power -inst [$inst getName] -power $partition_watts
        incr partitions
    }
}
puts "eco ir: $count cell powers and $partitions partitions at $partition_watts W"
if {$partitions == 0} {
    puts "eco ir: no $::env(PARTITION_CELL) in the database"
    exit 1
}

set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    set stem $::env(OUT)_[string tolower $net]
    analyze_power_grid -net $net -vsrc ${stem}_sources.csv -voltage_file $stem.csv -error_file ${stem}_errors.txt
}
puts "eco ir: analysis done"
