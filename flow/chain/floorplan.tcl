# bsc_chain floorplan: outline, SRAMs, pins, scan flops, taps and power grid

source flow/chain/read_design.tcl
source $::env(PLAN)
set_thread_count $::env(THREADS)

read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_constraints $::env(SDC)

# Outline
initialize_floorplan -die_area $plan_die -core_area $plan_core -site $plan_site
source $::env(KIT_DIR)/openRoad/make_tracks.tcl

# SRAMs at the south end, flush with the core's west and east edges
foreach macro $plan_macros {
    lassign $macro name x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# Pins on the north edge, in the committed order
foreach pin $plan_pins {
    lassign $pin name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

# Scan flops
source flow/chain/scan_swap.tcl

# Taps, and rows cut around the SRAMs with their halo
tapcell -distance $plan_tap_distance -tapcell_master $plan_tap_master -endcap_master $plan_tap_master \
    -halo_width_x $plan_halo -halo_width_y $plan_halo

# Power grid
source flow/chain/pdn.tcl

source flow/chain/checks.tcl

write_db $::env(OUT)/floorplan.odb
write_def $::env(OUT)/floorplan.def
