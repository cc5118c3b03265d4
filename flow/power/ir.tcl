# Static IR drop of one level for one workload, both rails

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)
set block [ord::get_db_block]

# Wire resistance
# The kit's RC script stops at M7. M8 and M9 take the kit's extraction rules
# at their minimum width (kohm per um).
source $::env(RC_SCRIPT)
set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE)

# Cell and partition powers of the routed power run
set powers [open $::env(INSTANCE_POWERS)]
set count 0
set missing 0
while {[gets $powers line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lassign [split $line] name watts
    if {[$block findInst $name] eq "NULL"} {
        incr missing
        continue
    }
    set_pdnsim_inst_power -inst $name -power $watts
    incr count
}
close $powers
puts "instance powers set $count, not in the database $missing"
if {$missing > 0} {
    puts "ir: $missing instances of the power list are not in the database"
    exit 1
}

# A partition is fed over the whole of its M6 supply pins. Each pin shape is
# tiled with square sources as wide as the shape, since a source only takes
# the nodes inside its square.
proc pin_sources {block net volts path} {
    set out [open $path w]
    set points 0
    set shapes 0
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $::env(PIN_LAYER)} {
                continue
            }
            incr shapes
            set left [ord::dbu_to_microns [$box xMin]]
            set right [ord::dbu_to_microns [$box xMax]]
            set bottom [ord::dbu_to_microns [$box yMin]]
            set top [ord::dbu_to_microns [$box yMax]]
            set size [expr {min($right - $left, $top - $bottom)}]
            set horizontal [expr {$right - $left >= $top - $bottom}]
            set length [expr {$horizontal ? $right - $left : $top - $bottom}]
            set steps [expr {int(ceil($length / $size))}]
            set step [expr {($length - $size) / max($steps - 1, 1)}]
            for {set index 0} {$index < $steps} {incr index} {
                set along [expr {$size / 2.0 + $index * $step}]
                if {$horizontal} {
                    set x [expr {$left + $along}]
                    set y [expr {($bottom + $top) / 2.0}]
                } else {
                    set x [expr {($left + $right) / 2.0}]
                    set y [expr {$bottom + $along}]
                }
                puts $out [format "%.4f, %.4f, %.4f, %s" $x $y $size $volts]
                incr points
            }
        }
    }
    close $out
    puts "$net sources $points over $shapes pin shapes on $::env(PIN_LAYER)"
    if {$points == 0} {
        puts "ir: no $net pin on $::env(PIN_LAYER)"
        exit 1
    }
}
if {$::env(LEVEL) eq "chain"} {
    pin_sources $block VDD $::env(SUPPLY) $::env(OUT)_vdd_sources.csv
    pin_sources $block VSS 0 $::env(OUT)_vss_sources.csv
}

# Both rails, each from its own sources
set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $::env(OUT)_[string tolower $net]_sources.csv \
        -voltage_file $::env(OUT)_[string tolower $net].csv \
        -error_file $::env(OUT)_[string tolower $net]_errors.txt
}
puts "ir analysis done"
