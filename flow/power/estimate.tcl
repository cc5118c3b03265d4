# Power of the synthesized block for one workload, at the slow corner

foreach lib $::env(LIBS) {
    read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(TOP)
read_sdc $::env(SDC)

# Activity
# Inputs without an entry take the default below. No global activity is set,
# because a global value replaces the propagation through the logic and the
# two workloads would then differ only at the registers.
set_power_activity -input -activity $::env(INPUT_ACTIVITY) -duty 0.5

# Clock gate outputs at the clock tree's slew
# The netlist has no clock tree yet, so a gate drives up to 1,170 registers
# with a slew of over a nanosecond, and the timer then holds the branch well
# under its simulated toggle rate. The tree will keep these nets at its slew
# target, so the gates' outputs take that slew here.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set_assigned_transition $::env(CLOCK_SLEW) [get_pins -of_objects $gates -filter "direction == output"]
read_saif -scope $::env(SCOPE) $::env(SAIF)

# Annotation of the state pins, counted by the tool
set pins_file [open $::env(PINS)]
set listed 0
set annotated 0
while {[gets $pins_file path] >= 0} {
    incr listed
    set pin [sta::find_pin $path]
    if {$pin ne "NULL" && [lindex [get_property $pin activity] 2] eq "saif"} {
        incr annotated
    }
}
close $pins_file
puts "state pins annotated $annotated of $listed"
# A dump that misses much of the design would give a figure from defaults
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

# Activity of every gated clock branch as this run holds it
source [file join [file dirname [info script]] gated_clocks.tcl]
write_gated_clocks $::env(GATED_CLOCKS)
