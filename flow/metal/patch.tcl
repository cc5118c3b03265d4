# Metal revision of the routed base top: the new logic goes onto the spare
# gates of one group, and each revision bit whose value changes moves to the
# other tie cell of its pair. Only connections change here; the nets that
# changed lose their wires and are routed by flow/metal/route.tcl.

read_db $::env(BASE_DB)
set block [ord::get_db_block]
set out $::env(OUT)
file mkdir $out

# Cells and places of the base
array set base_cells {}
foreach inst [$block getInsts] {
    set base_cells([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set changes {}
set changed_nets {}

proc net_name {net} {
    if {$net eq "NULL"} {
        return "-"
    }
    return [$net getName]
}

proc find_iterm {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal: $inst_name has no pin $pin"
    }
    return $iterm
}

# Moves one pin to another net (NULL leaves it open) and lists the change.
# Spares, tie cells and their nets are dont-touch in the base, which the
# database enforces on every connection.
proc reconnect {inst_name pin net} {
    set iterm [find_iterm $inst_name $pin]
    set old [$iterm getNet]
    [$iterm getInst] setDoNotTouch 0
    foreach touched [list $old $net] {
        if {$touched ne "NULL"} {
            $touched setDoNotTouch 0
        }
    }
    if {$old ne "NULL"} {
        lappend ::changed_nets [$old getName]
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        lappend ::changed_nets [$net getName]
    }
    lappend ::changes [list $inst_name [[[$iterm getInst] getMaster] getName] $pin [net_name $old] [net_name $net]]
}

# Patch table
set prefix ""
set gates {}
set gate_inputs {}
set loads {}
set handle [open $::env(PATCH)]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [regexp -all -inline {\S+} $line]
    switch [lindex $fields 0] {
        prefix {
            set prefix [lindex $fields 1]
        }
        load {
            lappend loads [lrange $fields 1 3]
        }
        default {
            lassign $fields gate spare pin source
            if {[dict exists $gates $gate] && [dict get $gates $gate] ne $spare} {
                error "metal: gate $gate is given two spare cells"
            }
            dict set gates $gate $spare
            lappend gate_inputs [list $gate $pin $source]
        }
    }
}
close $handle

# Pins that the patch touches, for the choice of group
proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set points {}
foreach input $gate_inputs {
    set source [lindex $input 2]
    if {[string first / $source] >= 0} {
        lappend points [pin_center [find_iterm {*}[split $source /]]]
    }
}
foreach load $loads {
    lappend points [pin_center [find_iterm [lindex $load 0] [lindex $load 1]]]
}
set sum_x 0
set sum_y 0
foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set center_x [expr {$sum_x / [llength $points]}]
set center_y [expr {$sum_y / [llength $points]}]

# Nearest group with every spare cell that the patch needs still unused
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
    }
}

proc unused {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

set best {}
dict for {group members} $groups {
    set fits 1
    foreach spare [lsort -unique [dict values $gates]] {
        set inst [$block findInst ${group}_$spare]
        if {$inst eq "NULL" || ![unused $inst]} {
            set fits 0
        }
    }
    if {!$fits} {
        continue
    }
    set x_lo [lindex [lsort -integer [lmap inst $members {expr {[[$inst getBBox] xMin]}}]] 0]
    set x_hi [lindex [lsort -integer [lmap inst $members {expr {[[$inst getBBox] xMax]}}]] end]
    set y_lo [lindex [lsort -integer [lmap inst $members {expr {[[$inst getBBox] yMin]}}]] 0]
    set y_hi [lindex [lsort -integer [lmap inst $members {expr {[[$inst getBBox] yMax]}}]] end]
    set distance [expr {hypot(($x_lo + $x_hi) / 2.0 - $center_x, ($y_lo + $y_hi) / 2.0 - $center_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $group $distance]
    }
}
if {$best eq ""} {
    error "metal: no spare group has all of [lsort -unique [dict values $gates]] unused"
}
lassign $best group distance
set dbu [$block getDbUnitsPerMicron]
puts [format "metal: group %s, %.1f um from the centre of the patch's pins" $group [expr {$distance / $dbu}]]

# Gate outputs on new nets
set gate_nets {}
set used {}
dict for {gate spare} $gates {
    set net_name $prefix$gate
    if {[$block findNet $net_name] ne "NULL"} {
        error "metal: net $net_name exists already"
    }
    set net [odb::dbNet_create $block $net_name]
    dict set gate_nets $gate $net
    reconnect ${group}_$spare Y $net
    lappend used [list ${group}_$spare [[[$block findInst ${group}_$spare] getMaster] getName] $group $gate]
}

# Gate inputs, off the group's tie net
foreach input $gate_inputs {
    lassign $input gate pin source
    if {[dict exists $gate_nets $source]} {
        set net [dict get $gate_nets $source]
    } else {
        set net [[find_iterm {*}[split $source /]] getNet]
        if {$net eq "NULL"} {
            error "metal: source $source drives no net"
        }
    }
    reconnect ${group}_[dict get $gates $gate] $pin $net
}

# Loads
foreach load $loads {
    lassign $load inst pin gate
    reconnect $inst $pin [dict get $gate_nets $gate]
}

# Revision byte: a bit that changes moves its net to the other tie cell, and
# the cell that it leaves is left open
set revision [expr {$::env(REVISION)}]
for {set bit 0} {$bit < 8} {incr bit} {
    set high [find_iterm "u_regfile.u_revision.g_bit\[$bit\].u_high" H]
    set low [find_iterm "u_regfile.u_revision.g_bit\[$bit\].u_low" L]
    if {($revision >> $bit) & 1} {
        lassign [list $low $high] from to
    } else {
        lassign [list $high $low] from to
    }
    set net [$from getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
        continue
    }
    set from_inst [[$from getInst] getName]
    set to_inst [[$to getInst] getName]
    reconnect $from_inst [[$from getMTerm] getName] NULL
    reconnect $to_inst [[$to getMTerm] getName] $net
    puts "metal: revision bit $bit moves from $from_inst to $to_inst"
}

# Nets left with no pin go; the others lose their wires
set changed_nets [lsort -unique $changed_nets]
set routed {}
foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        puts "metal: net $name has no pin left and is removed"
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend routed $name
}

# Every cell stays as it was, fill included
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists base_cells($name)]} {
        puts "metal: cell $name was added"
        incr moved
    } elseif {$base_cells($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        puts "metal: cell $name changed"
        incr moved
    }
}
if {$moved || [llength [$block getInsts]] != [array size base_cells]} {
    error "metal: cells were added, removed, moved or resized"
}

# Change list, spares used, nets to route
set handle [open $out/changes.csv w]
puts $handle "instance,cell,pin,old_net,new_net"
foreach change $changes {
    puts $handle [join $change ,]
}
close $handle

set handle [open $out/spares_used.csv w]
puts $handle "instance,cell,group,gate"
foreach entry $used {
    puts $handle [join $entry ,]
}
close $handle

set handle [open $out/nets.txt w]
puts $handle [join $routed \n]
close $handle

puts "metal: [llength $changes] pin changes, [llength $routed] nets to route"
write_def $out/patched.def
