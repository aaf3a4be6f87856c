# ============================================================================
# sram_paths.tcl : SRAM pin and broadcast path slack by corner
# ============================================================================
# Reads the final netlist with the extracted parasitics of one corner and
# reports the worst SRAM input hold and setup, the SRAM read paths, and the
# broadcast and readout paths of the correlator.

set corner   $::env(PATHS_CORNER)
set netlist  $::env(PATHS_NETLIST)
set spef     $::env(PATHS_SPEF)
set sdc      $::env(PATHS_SDC)
set suffix   [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_${suffix}.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_${sram_suffix}.lib
}
read_verilog $netlist
link_design btr
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set sram_inputs [get_pins -filter "direction == input" {*u_macro/A_ADDR* *u_macro/A_DIN* *u_macro/A_MEN *u_macro/A_WEN *u_macro/A_REN}]
set sram_outputs [get_pins {*u_macro/A_DOUT*}]

set failed 0

proc worst {label args} {
    set path [lindex [find_timing_paths {*}$args -group_path_count 1] 0]
    if {$path eq ""} {
        error "sram_paths: no path for $label"
    }
    set slack [get_property $path slack]
    set verdict ok
    if {$slack < 0.0} {
        set verdict FAIL
        incr ::failed
    }
    puts [format "%-34s %8.3f  %-4s  %s" $label $slack $verdict \
        [get_full_name [get_property $path endpoint]]]
}

puts "corner $corner"
worst "SRAM input hold"           -path_delay min -to $sram_inputs
worst "SRAM input setup"          -path_delay max -to $sram_inputs
worst "SRAM read to capture"      -path_delay max -through $sram_outputs
worst "broadcast to lane groups"  -path_delay max -to [get_cells {u_corr.g_group*sample_*}]
worst "lane accumulators"         -path_delay max -to [get_cells {u_corr.g_group*u_lane.acc_*}]
worst "readout, group select"     -path_delay max -to [get_cells {u_corr.g_group*result_*}]
worst "readout, array select"     -path_delay max -to [get_cells {u_corr.res_*}]

# Reset assertion is synchronized, so a clear reaches the SRAM pins on a
# timed path from the synchronizer through the registers' clear arcs, which
# the timer leaves out unless told otherwise.
sta::set_preset_clr_arcs_enabled 1
set reset_sync [get_cells {u_core_rst_sync.sync*}]
worst "reset clear to SRAM input hold"   -path_delay min -from $reset_sync -to $sram_inputs
worst "reset clear to SRAM input setup"  -path_delay max -from $reset_sync -to $sram_inputs

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failed > 0} {
    puts "sram_paths: FAIL: $failed path groups with negative slack at $corner"
    exit 1
}
puts "sram_paths: PASS at $corner"
