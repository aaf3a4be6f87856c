# ============================================================================
# pdn.tcl : supply connections and power grid
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps, which
# are the block's supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# The grid generator takes a Metal5 strap over a rail as an obstruction of
# the rail's via stack to TopMetal1, even on the rail's own net, and joins a
# strap laid along a rail by a via array the length of the row, which walls
# off Metal2 to Metal4. So each strap runs along the middle of a row, clear
# of both rails: a VDD strap in one row, a VSS strap in the next, every ten
# rows.
set grid_block   [ord::get_db_block]
set grid_row     [expr {double([[[lindex [$grid_block getRows] 0] getSite] getHeight]) / [$grid_block getDbUnitsPerMicron]}]
set metal5_width 1.80

add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch [expr {10 * $grid_row}] \
    -offset [expr {$grid_row / 2}] -spacing [expr {$grid_row - $metal5_width}] -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width 2.40 -pitch 75.60 -offset 14.00

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAM supplies are upright Metal4 pins, VDD! only in the lowest 39 um
# and VDDARRAY! above 45 um. Metal5 straps on a 12 um pitch reach both on
# every macro, the 64 um high coefficient SRAM included, in R0 and MX.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
    -grid_over_boundary -halo {0 0 0 0}

add_pdn_stripe -grid sram -layer Metal5 -width 1.80 -pitch 12.00 -offset 2.00

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
