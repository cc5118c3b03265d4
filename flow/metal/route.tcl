# Routes only the nets that the metal revision changed, in a scratch copy of
# the patched top. The router would otherwise move neighbouring wires and the
# clock trunks too, so every other net becomes a special net: its wires near
# the patch stay as fixed shapes, and the rest are dropped from this copy.
# flow/metal/splice.py then takes the new wires into the patched DEF.

set_thread_count $::env(THREADS)
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(OUT)/patched.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(OUT)

set handle [open $out/nets.txt]
set changed [split [string trim [read $handle]] \n]
close $handle

# Window around every pin of the changed nets
set x_lo {}
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal route: no net $name"
    }
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {$x_lo eq "" || [$box xMin] < $x_lo} { set x_lo [$box xMin] }
        if {![info exists x_hi] || [$box xMax] > $x_hi} { set x_hi [$box xMax] }
        if {![info exists y_lo] || [$box yMin] < $y_lo} { set y_lo [$box yMin] }
        if {![info exists y_hi] || [$box yMax] > $y_hi} { set y_hi [$box yMax] }
    }
}
set margin [expr {int($::env(WINDOW_MARGIN) * $dbu)}]
set window [list [expr {$x_lo - $margin}] [expr {$y_lo - $margin}] [expr {$x_hi + $margin}] [expr {$y_hi + $margin}]]

# Held wires are kept a little further out, since a shape cut off at the
# edge of the copy breaks rules that the full layout keeps
set held_margin [expr {2 * $margin}]
set held_window [list [expr {$x_lo - $held_margin}] [expr {$y_lo - $held_margin}] [expr {$x_hi + $held_margin}] \
    [expr {$y_hi + $held_margin}]]
set handle [open $out/window.txt w]
puts $handle $window
close $handle
puts [format "metal route: window %.2f %.2f %.2f %.2f um" {*}[lmap value $window {expr {double($value) / $dbu}}]]

proc inside {shape} {
    lassign $::held_window x_lo y_lo x_hi y_hi
    return [expr {[$shape xMax] >= $x_lo && [$shape xMin] <= $x_hi && [$shape yMax] >= $y_lo && [$shape yMin] <= $y_hi}]
}

# A held net with a non-default rule keeps its wider spacing through wider
# copies of its wires, since a special wire has the layer's own spacing only
proc rule_margin {net layer} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        return 0
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
        return 0
    }
    return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
}
set widened 0

# Held nets
set changed_set [dict create]
foreach name $changed {
    dict set changed_set $name 1
}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set kept 0
foreach net [$block getNets] {
    if {[dict exists $changed_set [$net getName]] || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special {}
        $shape_iterator begin $wire
        while {[$shape_iterator next $shape]} {
            if {![inside $shape]} {
                continue
            }
            if {$special eq ""} {
                set special [odb::dbSWire_create $net ROUTED]
            }
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                set layer [$shape getTechLayer]
                set extra [rule_margin $net $layer]
                odb::dbSBox_create $special $layer [expr {[$shape xMin] - $extra}] [expr {[$shape yMin] - $extra}] \
                    [expr {[$shape xMax] + $extra}] [expr {[$shape yMax] + $extra}] NONE
                if {$extra} {
                    incr widened
                }
            }
            incr kept
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "metal route: $held nets held, $kept of their shapes kept in the window, $widened widened for their non-default rule"

# Changed nets only, on the lower layers
lassign [split $::env(METAL_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $::env(METAL_LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $out/route_drc.rpt -verbose 1

# Violations that involve a changed net. Those between held wires come from
# this copy's cut edges and widened wires, which the full layout does not have.
set handle [open $out/route_drc.rpt]
set report [read $handle]
close $handle
set violations 0
set held_only 0
foreach {- type sources layer_box} [regexp -all -inline -line {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)$} $report] {
    set on_changed 0
    foreach name $changed {
        if {[string first "net:$name " "$sources "] >= 0} {
            set on_changed 1
        }
    }
    if {$on_changed} {
        puts "metal route: $type ($sources) at $layer_box"
        incr violations
    } else {
        incr held_only
    }
}
puts "metal route: $violations rule violations on the changed nets, $held_only between held wires of this copy"
if {$violations} {
    error "metal route: $violations rule violations after routing the changed nets"
}
write_def $out/routed_nets.def
