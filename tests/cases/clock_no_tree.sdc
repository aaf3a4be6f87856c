# ======================================================================
# clock_no_tree.sdc : clocks of clock_no_tree.def
# ======================================================================
create_clock -name core_clk -period 8.70 [get_ports core_clk]
create_clock -name cfg_clk  -period 20.0 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
