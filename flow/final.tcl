# ============================================================================
# final.tcl : fill, final checks, netlist and figures
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_stage route

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill only: the kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement

foreach net {VDD VSS} {
    check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches
write_stage final
write_verilog -remove_cells $fill_cells $flow_dir/btr.v

# ----------------------------------------------------------------------------
# Figures on extracted parasitics
# ----------------------------------------------------------------------------
# The platform's rules hold one nominal set, so each corner's SPEF is the
# nominal one with its wire capacitance scaled as the estimates scale it.
# The updated kit has rules of its own for each corner.
if {$kit_dir eq ""} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $flow_dir/final.spef
    dict for {corner scale} $corner_cap_scale {
        puts [exec python3 [file dirname [info script]]/spef_corner.py $flow_dir/final.spef \
            $flow_dir/final_$corner.spef $scale]
        read_spef -corner $corner $flow_dir/final_$corner.spef
    }
} else {
    set corner_rules {slow rcx_max.rules fast rcx_min.rules}
    extract_parasitics -ext_model_file $kit_dir/rcx_nom.rules
    write_spef $flow_dir/final.spef
    dict for {corner rules} $corner_rules {
        extract_parasitics -ext_model_file $kit_dir/$rules
        write_spef $flow_dir/final_$corner.spef
    }
    dict for {corner rules} $corner_rules {
        read_spef -corner $corner $flow_dir/final_$corner.spef
    }
}
report_figures final

# ----------------------------------------------------------------------------
# Static drop estimate
# ----------------------------------------------------------------------------
# Input activity of 0.2 stands in for the workload, which sign-off runs.
set_power_activity -input -activity 0.2
report_power -corner slow > [report_file final_power.txt]
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -source_type STRAPS
}
