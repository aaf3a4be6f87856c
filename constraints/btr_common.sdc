# ==============================================================================
# btr_common.sdc : clocks, ports and crossings of every mode
# ==============================================================================
# Sourced by btr_func.sdc, btr_shift.sdc and btr_flow.sdc after sdc_mode is set.

# ------------------------------------------------------------------------------
# Level values
# ------------------------------------------------------------------------------
# BTR_LEVEL names the database: btr, btr_eco and the power derivative btr_lp
# at 115 MHz, the speed grade btr_150 at 150 MHz. The crossing bound is one
# functional core_clk period.
set level btr
if {[info exists ::env(BTR_LEVEL)] && $::env(BTR_LEVEL) ne ""} {
    set level $::env(BTR_LEVEL)
}
set level_periods {btr 8.70 btr_eco 8.70 btr_150 6.666 btr_lp 8.70}
if {![dict exists $level_periods $level]} {
    error "btr_common.sdc: unknown level $level"
}
set func_core_period [dict get $level_periods $level]

# ------------------------------------------------------------------------------
# Mode values
# ------------------------------------------------------------------------------
if {$sdc_mode eq "shift"} {
    set core_period        40.0
    set cfg_period         40.0
    set core_setup_margin  0.6
} else {
    set core_period        $func_core_period
    set cfg_period         20.0
    set core_setup_margin  0.26
}
set cfg_setup_margin       0.6
set hold_margin            0.05
set transfer_bound         $func_core_period
set port_load              0.015

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk  -period $cfg_period  [get_ports cfg_clk]

set_clock_uncertainty -setup $core_setup_margin [get_clocks core_clk]
set_clock_uncertainty -setup $cfg_setup_margin  [get_clocks cfg_clk]
set_clock_uncertainty -hold  $hold_margin       [get_clocks {core_clk cfg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------
# The flow leaves scan_en free, so shift paths get hold repair too.
if {$sdc_mode eq "func"} {
    # Functional mode: scan flops take D and clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: each reset reaches its domain through the two-flop synchronizer.
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$sdc_mode eq "flow"} {
    # Layout: the reset bypass is static, and scan_en stays free for shift hold repair.
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$sdc_mode eq "shift"} {
    # Shift mode: scan flops take their scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: each reset port bypasses its synchronizer.
    set_case_analysis 1 [get_ports scan_mode]
}

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------
set clock_ports [get_ports {core_clk cfg_clk}]
set data_inputs [get_ports {core_rst_n cfg_rst_n chn_valid chn_data[*] chn_tag[*] chn_sob chn_eob
                            sfc_count[*] dmd_ready reg_req reg_wr reg_addr[*] reg_wdata[*]
                            scan_en scan_mode scan_in[*]}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load $port_load [all_inputs]
set_load $port_load [all_outputs]
set_max_fanout 8 [current_design]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set cfg_edge  [at_mean_arrival cfg_clk]

if {$sdc_mode eq "shift"} {
    set shift_budget [format %.3f [expr {0.4 * $core_period}]]
    set chn_budget        $shift_budget
    set sfc_budget        $shift_budget
    set dmd_budget        $shift_budget
    set reg_budget        $shift_budget
    set core_scan_budget  $shift_budget
    set cfg_scan_budget   $shift_budget
} else {
    set chn_budget        3.5
    set sfc_budget        4.3
    set dmd_budget        3.9
    set reg_budget        11.0
    set core_scan_budget  [format %.3f [expr {0.4 * $core_period}]]
    set cfg_scan_budget   [format %.3f [expr {0.4 * $cfg_period}]]
}

# channelizer, core_clk
set chn_inputs [get_ports {chn_valid chn_data[*] chn_tag[*] chn_sob chn_eob}]
set_input_delay  {*}$core_edge -max $chn_budget $chn_inputs
set_input_delay  {*}$core_edge -min 0.0         $chn_inputs
set_output_delay {*}$core_edge -max $chn_budget [get_ports chn_ready]
set_output_delay {*}$core_edge -min 0.0         [get_ports chn_ready]

# sample count, core_clk
set_input_delay  {*}$core_edge -max $sfc_budget [get_ports sfc_count[*]]
set_input_delay  {*}$core_edge -min 0.0         [get_ports sfc_count[*]]

# demodulator, core_clk
set dmd_outputs [get_ports {dmd_valid dmd_data[*] dmd_sob dmd_eob}]
set_input_delay  {*}$core_edge -max $dmd_budget [get_ports dmd_ready]
set_input_delay  {*}$core_edge -min 0.0         [get_ports dmd_ready]
set_output_delay {*}$core_edge -max $dmd_budget $dmd_outputs
set_output_delay {*}$core_edge -min 0.0         $dmd_outputs

# register port, cfg_clk
set reg_inputs  [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$cfg_edge -max $reg_budget $reg_inputs
set_input_delay  {*}$cfg_edge -min 0.0         $reg_inputs
set_output_delay {*}$cfg_edge -max $reg_budget $reg_outputs
set_output_delay {*}$cfg_edge -min 0.0         $reg_outputs

# scan, chains 0 to 7 on core_clk and chain 8 on cfg_clk
set core_scan_inputs  [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                  scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                  scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_edge -max $core_scan_budget $core_scan_inputs
set_input_delay  {*}$core_edge -min 0.0               $core_scan_inputs
set_output_delay {*}$core_edge -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0               $core_scan_outputs
set_input_delay  {*}$cfg_edge  -max $cfg_scan_budget  [get_ports scan_in[8]]
set_input_delay  {*}$cfg_edge  -min 0.0               [get_ports scan_in[8]]
set_output_delay {*}$cfg_edge  -max $cfg_scan_budget  [get_ports scan_out[8]]
set_output_delay {*}$cfg_edge  -min 0.0               [get_ports scan_out[8]]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
# A zero delay only gives the bound below a start point.
set_input_delay {*}$core_edge 0.0 [get_ports core_rst_n]
set_input_delay {*}$cfg_edge  0.0 [get_ports cfg_rst_n]
set reset_ports [get_ports {core_rst_n cfg_rst_n}]

# The reset ports switch at any time: the synchronizers take them in func mode, and in shift mode they are held still, so only their delay into the block is bounded.
set_max_delay $transfer_bound -ignore_clock_latency -from $reset_ports
# An asynchronous reset port has no hold relation to either clock.
set_false_path -hold -from $reset_ports

# ------------------------------------------------------------------------------
# Crossings between core_clk and cfg_clk
# ------------------------------------------------------------------------------
# The clocks are asynchronous. Requests and acknowledges cross through two-flop synchronizers, and address and data words are held while their flag is up, so each transfer only needs a bound of one core_clk period.
set_max_delay $transfer_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Register port into the core: the same handshake, the same bound.
set_max_delay $transfer_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation: core_clk to cfg_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Asynchronous clocks have no hold relation: cfg_clk to core_clk.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
