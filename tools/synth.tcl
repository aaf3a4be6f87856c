# ==============================================================================
# synth.tcl : gatesyn synthesis of btr at the slow corner
# ==============================================================================
# Settings come from the environment (tools/tools.mk exports them).

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "synth.tcl: $name is not set" }
    return $default
}

set top       [setting SYNTH_TOP btr]
set lanes     [setting SYNTH_LANES 64]
set sources   [setting SYNTH_SOURCES]
set sdc_file  [setting SYNTH_SDC]
set out_dir   [setting SYNTH_OUT]
set stdcell   [setting SYNTH_STDCELL_LIB]
set macros    [setting SYNTH_MACRO_LIBS]
set tech_lef  [setting SYNTH_TECH_LEF]
set cell_lef  [setting SYNTH_CELL_LEF]
set helper    [setting SYNTH_SDC_HELPER_DIR /opt/signoff]
set threads   [setting SYNTH_THREADS 4]
set dont_use  [setting SYNTH_DONT_USE none]

file mkdir $out_dir
file delete -force $out_dir/stages

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The standard cells come first because the first Liberty file sets the units.
set_thread_count $threads
read_liberty $stdcell
foreach lib $macros { read_liberty $lib }
# The speed grade is built on the updated kit, whose banned cells are never used.
if {$dont_use ne "none"} {
    set_dont_use $dont_use
}
# Without a LEF the estimate falls back to the wire-load model, which inflates the netlist.
read_lef $tech_lef
read_lef $cell_lef

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------
# Registers must keep their names and polarity for the RTL and equivalence checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------------------
# Read and constrain
# ------------------------------------------------------------------------------
read_rtl -top $top -parameter LANES=$lanes {*}$sources
link_design $top
read_sdc -read_dir $helper $sdc_file

# Instantiated clock gates stay even where an enable is constant. They sit in
# btr_clock_gate as u_cell; the name is matched first, because asking every
# register for its cell draws a warning before mapping.
set clock_gates {}
foreach cell [get_cells -hierarchical -quiet *u_cell] {
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        lappend clock_gates $cell
    }
}
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
puts "clock gates kept: [llength $clock_gates]"

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
# The mapper's own estimate passes slow ripple adders that the timing report
# then misses by about 1 ns at 8.70 ns, so the build aims at a tighter period.
# 6.5 ns met 8.70 ns at 48, 64 and 96 lanes with 0.5 ns to spare for 0.3 % area.
set target_period [setting SYNTH_TARGET_PERIOD 6.5]
synthesize -period $target_period -stages $out_dir/stages

write_netlist $out_dir/synth.v
file copy -force $sdc_file $out_dir/synth.sdc
foreach shared [glob -nocomplain -directory [file dirname $sdc_file] *_common.sdc] {
    file copy -force $shared $out_dir/[file tail $shared]
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
puts "==== results"
report_results
puts "==== cell usage"
report_cell_usage
puts "==== design area"
report_design_area
puts "==== layout estimate"
report_estimate -path_count 4
puts "==== worst setup paths"
report_checks -path_count 5 -digits 3
puts "==== design rule checks"
report_check_types -max_slew -max_capacitance -max_fanout -violators
