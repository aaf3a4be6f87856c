# ============================================================================
# handoff_sdc.tcl : constraints of one mode as the chip reads them
# ============================================================================

source [file dirname [info script]]/setup.tcl

set mode    $::env(HANDOFF_MODE)
set sdc_out $::env(HANDOFF_SDC)

read_views 0
read_db $flow_dir/final.odb

# Read without the built-tree flag, the port budgets count from the clock
# at the port, so the file names ports and clocks only and holds at the
# chip, where the block is a macro.
puts "constraints: begin constraints/btr_$mode.sdc"
read_sdc constraints/btr_$mode.sdc
puts "constraints: end"
write_sdc -no_timestamp $sdc_out

set text [file_text $sdc_out]
if {[regexp -line {^[^#].*get_(pins|cells|nets)} $text line]} {
    error "handoff: $sdc_out names an inner object: $line"
}
if {![regexp {create_clock} $text]} {
    error "handoff: $sdc_out holds no clock"
}
