# ============================================================================
# decap_drc.tcl : decap cells in a copy of the routed block
# ============================================================================

source [file dirname [info script]]/../flow/setup.tcl

set decap_order $::env(DECAP_ORDER)
if {$decap_order ni {after_route blind_fill before_route inserted}} {
    error "decap_drc: DECAP_ORDER is after_route, blind_fill, before_route or inserted, not '$decap_order'"
}
set decap_cells [list sg13g2_decap_8 sg13g2_decap_4]
set fill_list   [concat $decap_cells $fill_cells]

# blind_fill runs in OpenROAD, which reads the routed layout as DEF
if {$decap_order eq "blind_fill"} {
    read_views
    read_def $flow_dir/route.def
} else {
    read_stage route
}

proc count_cells {pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

if {[count_cells sg13g2_fill_*] + [count_cells sg13g2_decap_*]} {
    error "decap_drc: the routed database already holds fill or decap cells"
}

# ----------------------------------------------------------------------------
# Fill with decap cells after detailed routing
# ----------------------------------------------------------------------------
# Filled as flow/final.tcl fills, with the decap cells ahead of the plain
# fill. Where a decap cell's Metal1 would meet routed Metal1, the router's
# filler placement puts plain fill there instead. OpenROAD's own, in
# blind_fill, does not look at the routing.
if {$decap_order in {after_route blind_fill}} {
    filler_placement $fill_list
    global_connect
    check_placement
}

# ----------------------------------------------------------------------------
# Decap cells ahead of a new detailed route
# ----------------------------------------------------------------------------
# The released placement and netlist are kept, and only the signal wiring is
# taken out and routed again around the decap cells. before_route fills
# every gap with them, inserted places them by the slow corner's static
# drop, as flow/route.tcl does for btr_lp, and fills after the route.
set decap_target_pf 150.0
set decap_values    {sg13g2_decap_8 0.048 sg13g2_decap_4 0.024}

if {$decap_order in {before_route inserted}} {
    set block [ord::get_db_block]
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unrouted
        }
    }
    puts "decap_drc: signal wiring taken out of $unrouted nets"

    if {$decap_order eq "before_route"} {
        filler_placement $fill_list
    } else {
        set_power_activity -input -activity 0.2
        analyze_power_grid -net VDD -corner slow -source_type STRAPS
        insert_decap -target_cap $decap_target_pf -cells $decap_values -net VDD
    }
    global_connect
    check_placement

    set_routing_layers -signal $signal_layers -clock $signal_layers
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
        set_global_routing_layer_adjustment $layer 0.25
    }
    set congestion [report_file decap_congestion.rpt]
    file delete $congestion
    global_route -congestion_iterations 100 -congestion_report_file $congestion
    if {[file exists $congestion] && [file size $congestion] > 0} {
        error "decap_drc: global route left overflow, see $congestion"
    }

    detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
        -output_drc [report_file decap_route_drc.rpt] -verbose 1
    check_antennas -report_file [report_file decap_antennas.rpt]

    if {$decap_order eq "inserted"} {
        filler_placement $fill_cells
        global_connect
        check_placement
    }
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
foreach master [concat $decap_cells $fill_cells] {
    puts [format "decap_drc: %-16s %6d" $master [count_cells $master]]
}
write_def $flow_dir/final.def
