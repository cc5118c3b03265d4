# Final views of the metal revision, from the spliced DEF

source flow/top/corners.tcl
set_thread_count $::env(THREADS)

read_def $::env(OUT)/final.def
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_DIR)/setRC.tcl
set out $::env(OUT)

check_placement -verbose

# Rule check of the whole layout, grid and fill included
drt::check_drc -output_file $out/final_drc.rpt
set handle [open $out/final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "metal final rule check: $violations violations"
if {$violations} {
    error "metal: $violations rule violations in the revised top"
}

set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
write_db $out/final.odb
write_verilog -remove_cells $fillers $out/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/final.spef
}
report_corners metal_final
report_checks -path_delay max -corner slow -through [get_nets u_regfile.core_reset_set] -fields {fanout cap slew} \
    -digits 1 > $out/core_reset_paths.txt
report_checks -path_delay min -corner fast -through [get_nets u_regfile.core_reset_set] -fields {fanout cap slew} \
    -digits 1 >> $out/core_reset_paths.txt
