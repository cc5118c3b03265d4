# Top-level fill, the final database and its timing on extracted wires

source flow/top/corners.tcl
set_thread_count $::env(THREADS)

read_db $::env(OUT)/route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_DIR)/setRC.tcl

# Fill every row of the spine
# Plain fillers only, because decap cells put in after routing can break
# spacing to the wires beside them
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement -verbose
source flow/chain/checks.tcl

# Rows with a gap left
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set covered [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict incr covered [$box yMin] [$box dx]
}
set gaps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set used [expr {[dict exists $covered [$box yMin]] ? [dict get $covered [$box yMin]] : 0}]
    if {$used < [$box dx]} {
        incr gaps
    }
}
puts "finish: [llength [$block getRows]] rows, $gaps with a gap"
if {$gaps} {
    error "finish: $gaps rows of the spine are not filled"
}

# Rule check of the whole layout, fixed shapes and fill included
set reports $::env(OUT)/reports
drt::check_drc -output_file $reports/final_drc.rpt
set report [open $reports/final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "final rule check: $violations violations"

# The database and DEF are written before extraction, which drops the
# router's patches. The netlist leaves the fillers out.
write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
write_verilog -remove_cells $fillers $::env(OUT)/final.v

# Timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/final.spef
read_spef $::env(OUT)/final.spef
report_corners final
foreach corner {slow fast} {
    report_clock_skew -corner $corner -digits 1
    report_clock_skew -corner $corner -digits 1 -include_internal_latency
    report_clock_latency -corner $corner -digits 1
}
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    > $reports/final_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    >> $reports/final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
