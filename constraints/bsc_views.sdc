# bsc timing views: the flow's constraints without the pin drivers
# The top's constraints set the input drivers unconditionally, so they are
# read here with that line taken out. A view would count the driver into
# every arc, and the chip's own cells drive these pins.
set sdc_file [open constraints/bsc.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
set drivers [regsub -all -line {^\s*set_driving_cell\s.*$} $sdc_text {} sdc_text]
if {$drivers != 1} {
    error "bsc_views.sdc: expected one set_driving_cell line in bsc.sdc, found $drivers"
}
eval $sdc_text
