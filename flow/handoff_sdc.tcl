# ============================================================================
# handoff_sdc.tcl : constraints of one mode as the chip reads them
# ============================================================================

source [file dirname [info script]]/setup.tcl

set mode    $::env(HANDOFF_MODE)
set sdc_out $::env(HANDOFF_SDC)

read_views 0
read_db $::env(HANDOFF_DB)

# Read without the built-tree flag, the port budgets count from the clock
# at the port, so the file names ports and clocks only and holds at the
# chip, where the block is a macro.
puts "constraints: begin constraints/btr_$mode.sdc"
read_sdc constraints/btr_$mode.sdc
puts "constraints: end"
write_sdc -no_timestamp $sdc_out

# The driving cells are written with the library of the first corner loaded,
# which the chip does not read at the typical and fast corners. They are
# named by cell alone, as in the block's own constraints.
set text [file_text $sdc_out]
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
set channel [open $sdc_out w]
puts -nonewline $channel $text
close $channel

if {[regexp -line {^[^#].*get_(pins|cells|nets)} $text line]} {
    error "handoff: $sdc_out names an inner object: $line"
}
if {![regexp {create_clock} $text]} {
    error "handoff: $sdc_out holds no clock"
}
