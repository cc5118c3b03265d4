# Revision ties and spare groups of the top, after global placement
#
# Two rows of groups run along the spine. Their pitch is halved over the
# solver and the register file, found from where their registers were placed,
# and groups over the register file take reg_clk flops for its own chain.

source flow/spares.tcl

set block [ord::get_db_block]

# Revision byte: each bit's pair of tie cells side by side, where the placer
# put the cell that drives the read path
set pairs {}
set revision [open $::env(OUT)/revision.csv w]
puts $revision "bit,x_lo_um,y_lo_um,x_hi_um,y_hi_um,driver"
foreach inst [$block getInsts] {
    if {[regexp {u_revision\.g_bit\\?\[(\d)\\?\]\.u_(high|low)$} [$inst getName] -> bit kind]} {
        dict set pairs $bit $kind $inst
    }
}
if {[dict size $pairs] != 8} {
    error "spares: [dict size $pairs] revision bits found, not 8"
}
dict for {bit pair} $pairs {
    if {[dict size $pair] != 2} {
        error "spares: revision bit $bit lacks a tie cell"
    }
    set used ""
    dict for {kind inst} $pair {
        set net [[lindex [$inst getITerms] 0] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net ne "NULL" && [$net getITermCount] > 1} {
            set used $inst
        }
    }
    if {$used eq ""} {
        error "spares: revision bit $bit drives nothing"
    }
    set cells [list [dict get $pair high] [dict get $pair low]]
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    lassign [$used getLocation] x y
    set place [spare_find_place $x $y [list $width]]
    if {$place eq ""} {
        error "spares: no free place for revision bit $bit"
    }
    lassign $place x y
    foreach inst $cells {
        spare_place $inst $x $y
        incr x [[$inst getMaster] getWidth]
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
    puts [format "spares: revision bit %d at %.3f %.3f um, driven by %s" $bit \
        [ord::dbu_to_microns [lindex $place 0]] [ord::dbu_to_microns $y] [$used getName]]
    puts $revision [format "%d,%.3f,%.3f,%.3f,%.3f,%s" $bit [ord::dbu_to_microns [lindex $place 0]] \
        [ord::dbu_to_microns $y] [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + $spare_row_height}]] \
        [[$used getMaster] getName]]
}
close $revision

# Spine and the spans of the solver's and the register file's registers
set rows [$block getRows]
set spine_box [[lindex $rows 0] getBBox]
set x_lo [$spine_box xMin]
set x_hi [$spine_box xMax]
set y_lo [$spine_box yMin]
set y_hi [$spine_box yMax]
foreach row $rows {
    set box [$row getBBox]
    set x_lo [expr {min($x_lo, [$box xMin])}]
    set x_hi [expr {max($x_hi, [$box xMax])}]
    set y_lo [expr {min($y_lo, [$box yMin])}]
    set y_hi [expr {max($y_hi, [$box yMax])}]
}

# Middle 90% of a unit's registers in x
proc register_span {block prefix} {
    set xs {}
    foreach inst [$block getInsts] {
        if {[string match ${prefix}.* [$inst getName]] && [regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} {
            lappend xs [lindex [$inst getLocation] 0]
        }
    }
    if {[llength $xs] < 20} {
        error "spares: only [llength $xs] registers under $prefix"
    }
    set xs [lsort -integer $xs]
    set count [llength $xs]
    return [list [lindex $xs [expr {$count / 20}]] [lindex $xs [expr {$count * 19 / 20}]]]
}
set solver [register_span $block u_solver]
set regfile [register_span $block u_regfile]
set dense_lo [expr {min([lindex $solver 0], [lindex $regfile 0])}]
set dense_hi [expr {max([lindex $solver 1], [lindex $regfile 1])}]
puts [format "spares: solver %.1f to %.1f um, register file %.1f to %.1f um" \
    {*}[lmap value [concat $solver $regfile] {ord::dbu_to_microns $value}]]

# Column pitch of 36 um, and 18 um over the two units
set sparse_pitch [ord::microns_to_dbu 36]
set dense_pitch [ord::microns_to_dbu 18]
set columns {}
foreach {lo hi pitch} [list $x_lo $dense_lo $sparse_pitch $dense_lo $dense_hi $dense_pitch $dense_hi $x_hi $sparse_pitch] {
    set count [expr {max(1, round(double($hi - $lo) / $pitch))}]
    for {set column 0} {$column < $count} {incr column} {
        lappend columns [expr {$lo + ($hi - $lo) * (2 * $column + 1) / (2 * $count)}]
    }
}

set clk_net [[$block findBTerm clk] getNet]
set reg_clk_net [[$block findBTerm reg_clk] getNet]
set group 0
foreach x $columns {
    set clock_net [expr {$x >= [lindex $regfile 0] && $x <= [lindex $regfile 1] ? $reg_clk_net : $clk_net}]
    foreach share {1 3} {
        set y [expr {$y_lo + ($y_hi - $y_lo) * $share / 4}]
        place_spare_group [format spare_g%02d $group] $x $y $clock_net
        incr group
    }
}
global_connect
write_spare_lists $::env(OUT)
