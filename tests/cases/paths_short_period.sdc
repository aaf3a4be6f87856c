# ==============================================================================
# paths_short_period.sdc : bad input, core clock cut to 2.5 ns
# ==============================================================================
set sdc_mode func
source [file join [file dirname [info script]] ../../constraints/btr_common.sdc]
create_clock -name core_clk -period 2.5 [get_ports core_clk]
