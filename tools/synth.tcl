# Synthesis of one level: gatesyn tools/synth.tcl TOP SDC FILE_LIST OUT_DIR

lassign $argv top sdc file_list out_dir
file mkdir $out_dir
set_thread_count $::env(THREADS)

# Libraries
# The first Liberty file sets the units, so the SRAM's comes last in SYNTH_LIBS
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
flow_source $::env(KIT_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# Registers keep their RTL names and polarity, as both equivalence checks need
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port

# Vt mix
# LVT comes first and SLVT only where timing needs it. This leakage price
# leaves about 16% SLVT, and layout keeps each cell's Vt.
set_layout_estimate -figures {leak_price 0.08}

# Design
set sources [split [string trim [read [open $file_list]]] "\n"]
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach module $::env(SYNTH_BLACKBOXES) {
        lappend boxes -blackbox $module
    }
}
read_rtl -top $top {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Both tie cells of every revision bit stay, and their nets stay signals, so
# that a metal revision can move a bit from one cell to the other
set revision_ties [get_cells -hierarchical *u_revision*]
if {[llength $revision_ties]} {
    set_dont_touch $revision_ties
}

synthesize -stages $out_dir/stages

# Reports and netlist
report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 5 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
write_netlist $out_dir/$top.v
