# ============================================================================
# handoff_lef.tcl : abstract view of the final layout
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_views 0
read_db $flow_dir/final.odb

# Every block layer is taken whole, since the grid and the routing leave
# no room that the chip could use.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
