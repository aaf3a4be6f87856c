# ============================================================================
# pins.tcl : port sides and pin placement
# ============================================================================

# No stage sources this file. It placed the pins of release 1.0, and it
# runs as such at commit b9ddbfd (release 1.4). Every level now takes its
# pins from the released abstract (pins_release.tcl).

set pin_block   [ord::get_db_block]
set pin_dbu     [$pin_block getDbUnitsPerMicron]
set pin_halo    [expr {int($macro_halo * $pin_dbu)}]
set pin_buffers [buffer_macros]
set pin_coef    [coefficient_macro]

proc port_names {args} {
    set names {}
    foreach pattern $args {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

proc span {low high} {
    format "%.2f-%.2f" [expr {double($low) / $::pin_dbu}] [expr {double($high) / $::pin_dbu}]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
set strip_top    [expr {[[[lindex $pin_buffers 3] getBBox] yMax] + $pin_halo}]
set strip_bottom [expr {[[[lindex $pin_buffers 0] getBBox] yMin] - $pin_halo}]
set band_middle  [expr {($strip_top + $strip_bottom) / 2}]
set gap_lx       [[[lindex $pin_buffers 3] getBBox] xMax]
set gap_ux       [[[lindex $pin_buffers 4] getBBox] xMin]
set gap_middle   [expr {($gap_lx + $gap_ux) / 2}]
set east_top     [expr {[[$pin_coef getBBox] yMin] - $pin_halo}]
set clock_room   [expr {int(10.0 * $pin_dbu)}]

clear_io_pin_constraints

# Channelizer and sample count on the west edge between the strips, the
# clock at its middle
set_io_pin_constraint -region left:[span [expr {$band_middle - $clock_room}] [expr {$band_middle + $clock_room}]] \
    -pin_names [port_names core_clk]
set_io_pin_constraint -region left:[span $strip_top $strip_bottom] \
    -pin_names [port_names core_rst_n chn_* sfc_*]

# Demodulator on the east edge, below the coefficient SRAM
set_io_pin_constraint -region right:[span $strip_top $east_top] \
    -pin_names [port_names dmd_*]

# Register port and scan in the south gap, cfg_clk at its middle
set_io_pin_constraint -region bottom:[span [expr {$gap_middle - $clock_room}] [expr {$gap_middle + $clock_room}]] \
    -pin_names [port_names cfg_clk]
set_io_pin_constraint -region bottom:[span $gap_lx $gap_ux] \
    -pin_names [port_names cfg_rst_n reg_* scan_*]

set pin_count 0
foreach bterm [$pin_block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr pin_count
    }
}
set planned [llength [port_names core_clk core_rst_n chn_* sfc_* dmd_* cfg_clk cfg_rst_n reg_* scan_*]]
if {$planned != $pin_count} {
    error "pins: $pin_count ports, $planned of them with a side"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The south gap is narrow for 97 pins, so they take Metal2 and Metal4.
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4}
