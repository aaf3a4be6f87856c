# ============================================================================
# handoff_lef.tcl : abstract view and keep-out of the final layout
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_views 0
read_db $::env(HANDOFF_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Every block layer is taken whole here, since the grid and the routing
# leave no room that the chip could use. The abstract step then opens the
# keep-out again.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# ----------------------------------------------------------------------------
# Die and routing obstructions
# ----------------------------------------------------------------------------
proc um_box {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [expr {double($value) / $::dbu}]
    }
}

set lines [list [join [list die {*}[um_box [$block getDieArea]]] \t]]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend lines [join [list obstruction [[$box getTechLayer] getName] {*}[um_box $box]] \t]
}
set channel [open $::env(HANDOFF_OBSTRUCTIONS) w]
puts $channel [join [lsort $lines] \n]
close $channel
