# ============================================================================
# final.tcl : fill, final checks, netlist and figures
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_stage route

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# The released levels keep plain fill. The power derivative fills with
# decap cells first, since the kit's DRC found no M1.b marker on a routed
# layout filled that way (run 19).
set fill_list $fill_cells
if {$flow_level eq "btr_lp"} {
    set fill_list [concat {sg13g2_decap_8 sg13g2_decap_4} $fill_cells]
}
filler_placement $fill_list
global_connect
check_placement

foreach net {VDD VSS} {
    check_power_grid -net $net
}

if {$flow_level eq "btr_lp"} {
    set decaps [lmap inst [[ord::get_db_block] getInsts] \
        {expr {[string match sg13g2_decap_* [[$inst getMaster] getName]] ? $inst : [continue]}}]
    puts "final: [llength $decaps] decap cells"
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
