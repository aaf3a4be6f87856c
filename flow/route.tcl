# ============================================================================
# route.tcl : global route, repair, antennas and detailed route
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_stage cts

set hold_margin      0.05
set layer_adjustment 0.25

# The router writes a congestion report only where overflow is left, and
# may end with a gcell or two over capacity: the report stops the run.
proc stop_on_overflow {report} {
    if {[file exists $report] && [file size $report] > 0} {
        error "route: global route left overflow, see $report"
    }
}
file delete [report_file route_congestion.rpt] [report_file route_congestion_repair.rpt]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer $layer_adjustment
}

global_route -congestion_iterations 100 -verbose \
    -congestion_report_file [report_file route_congestion.rpt]
stop_on_overflow [report_file route_congestion.rpt]

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file [report_file route_congestion_repair.rpt]
stop_on_overflow [report_file route_congestion_repair.rpt]
global_connect

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
check_placement
global_connect

estimate_parasitics -global_routing
set figures [report_figures groute]

# Detailed routing starts only near timing closure
set route_slack_floor -0.10
dict for {name value} $figures {
    if {[string match *_wns_* $name] && $value < $route_slack_floor} {
        error "route: $name is $value ns at global route, below $route_slack_floor ns; detailed routing not started"
    }
}

# ----------------------------------------------------------------------------
# Detailed route on Metal1 to Metal5
# ----------------------------------------------------------------------------
detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
    -output_drc [report_file route_drc.rpt] -verbose 1

check_antennas -report_file [report_file route_antennas.rpt]
write_stage route
