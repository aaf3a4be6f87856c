# ============================================================================
# place.tcl : global placement, scan stitching and design repair
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl

read_stage floorplan

set place_density 0.60

# ----------------------------------------------------------------------------
# First placement for the scan order and the pin order
# ----------------------------------------------------------------------------
global_placement -skip_io -density $place_density
if {$level eq "btr"} {
    source [file dirname [info script]]/pins.tcl
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source [file dirname [info script]]/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -buffer_cell $port_buffer
global_connect

# ----------------------------------------------------------------------------
# Timing-driven placement at both corners
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
repair_design
global_connect

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > [report_file place_check_setup.txt]
set findings [string trim [file_text [report_file place_check_setup.txt]]]
if {$findings ne ""} {
    puts $findings
    error "place: the constraints leave gaps"
}

foreach net {VDD VSS} {
    check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_figures place
write_stage place

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------
# A trial global route on the saved placement; its overflow is only reported.
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -allow_congestion -verbose -congestion_report_file [report_file place_congestion.rpt]
