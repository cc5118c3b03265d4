# Scan flops: each DFFHQN but the synchronizer stages becomes the SDFH of the
# same drive and Vt, with SE on scan_en. SI stays open until the chains are
# stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL|R)$} $master -> drive vt]} {
        continue
    }
    set name [$inst getName]
    if {[string match *sync_stage* $name]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan swap: $name ($master) has no scan twin"
    }

    # The masters differ in their pin count, so the flop is built anew under its name
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set scan_flop [odb::dbInst_create $block $scan_master scan_swap_new]
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"
