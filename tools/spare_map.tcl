# ==============================================================================
# spare_map.tcl : gatesyn mapping of ECO terms onto spare kinds
# ==============================================================================
# Settings come from the environment (tools/tools.mk exports them).

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "spare_map.tcl: $name is not set" }
    return $::env($name)
}

set stdcell  [setting SPARE_MAP_LIB]
set kinds    [setting SPARE_MAP_KINDS]
set tie_low  [setting SPARE_MAP_TIE_LOW]
set source   [setting SPARE_MAP_IN]
set top      [setting SPARE_MAP_TOP]
set netlist  [setting SPARE_MAP_OUT]

# ------------------------------------------------------------------------------
# Spare kinds only
# ------------------------------------------------------------------------------
set_thread_count 1
read_liberty $stdcell
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {$name ni $kinds && $name ne $tie_low} {
        lappend barred $name
    }
}
set_dont_use $barred
set_tie_cells -low [list $tie_low L_LO]
set_port_buffer -none

# ------------------------------------------------------------------------------
# Map for area
# ------------------------------------------------------------------------------
read_rtl -top $top $source
link_design $top
synthesize -goal area
write_verilog -flat -noattr $netlist
