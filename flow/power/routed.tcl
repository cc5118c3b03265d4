# Power of the routed block for one workload, at the slow corner

foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHAIN_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(TOP)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Wires of the top, then one copy of the partition's wires per instance
read_spef $::env(TOP_SPEF)
foreach partition $::env(PARTITIONS) {
    read_spef -path $partition $::env(CHAIN_SPEF)
}
report_parasitic_annotation

# Activity of every net from the gate-level run. The input setting only
# covers a pin that the run left out.
set_power_activity -input -activity $::env(INPUT_ACTIVITY) -duty 0.5
read_saif -scope $::env(SCOPE) $::env(SAIF)

# Share of the cells' pins with an activity of their own
set listed 0
set annotated 0
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
    foreach pin [get_pins -of_objects $cell] {
        incr listed
        if {[lindex [get_property $pin activity] 2] in {saif user}} {
            incr annotated
        }
    }
}
puts "pins annotated $annotated of $listed"
if {$listed == 0 || $annotated < $::env(MIN_SHARE) * $listed} {
    puts "power: the annotated share is under $::env(MIN_SHARE), so no power is reported"
    exit 1
}
report_activity_annotation

# Power by group, then the SRAMs alone
report_power -digits 6
set srams [get_cells -hierarchical -filter "ref_name == $::env(SRAM_CELL)"]
puts "sram instances [llength $srams]"
report_power -instances $srams -digits 6

# Every cell's power with its group, for the sums per level and for the IR
# maps. A cell whose outputs all carry a clock counts as clock, as in the
# report's own groups.
array set scene_keys {}
set scene [sta::parse_scene scene_keys]
set out [open $::env(INSTANCE_POWER) w]
puts $out "# instance master group internal switching leakage total (W)"
set count 0
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
    set master [get_property $cell ref_name]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set clock [expr {[llength $outputs] > 0}]
    foreach pin $outputs {
        if {[llength [get_property $pin clocks]] == 0} {
            set clock 0
            break
        }
    }
    if {$master eq $::env(SRAM_CELL)} {
        set group macro
    } elseif {$clock} {
        set group clock
    } elseif {[llength [set library_cell [get_lib_cells -quiet -of_objects $cell]]] > 0
              && [get_property $library_cell is_sequential]} {
        set group sequential
    } else {
        set group combinational
    }
    lassign [sta::instance_power $cell $scene] internal switching leakage total
    puts $out "[get_full_name $cell] $master $group $internal $switching $leakage $total"
    incr count
}
close $out
puts "instance powers written $count"

# Activity of every gated clock branch as this run holds it
source [file join [file dirname [info script]] gated_clocks.tcl]
write_gated_clocks $::env(GATED_CLOCKS)
