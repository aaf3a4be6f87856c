# ============================================================================
# handoff_lib.tcl : extraction and timing view of the block at one corner
# ============================================================================

source [file dirname [info script]]/setup.tcl

set corner  $::env(HANDOFF_CORNER)
set rules   $::env(HANDOFF_RULES)
set scale   $::env(HANDOFF_CAP_SCALE)
set spef    $::env(HANDOFF_SPEF)
set view    $::env(HANDOFF_LIB)
set library $::env(HANDOFF_LIBRARY)

# The kit's SRAMs have no -40 C view, so the fast corner takes their -55 C one.
set sram_corners [dict create \
    slow_1p08V_125C slow_1p08V_125C \
    typ_1p20V_25C   typ_1p20V_25C \
    fast_1p32V_m40C fast_1p32V_m55C]

# ----------------------------------------------------------------------------
# One corner only
# ----------------------------------------------------------------------------
# With several corners loaded the model takes the slow corner's clock to
# output at every corner, which would hide hold misses at the chip.
define_corners $corner
read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_[dict get $sram_corners $corner].lib
}
read_db $::env(HANDOFF_DB)

# The view SDC has no driving cells: one on the clock port would be counted
# into every arc of the model.
puts "constraints: begin $::env(HANDOFF_VIEW_SDC)"
read_sdc $::env(HANDOFF_VIEW_SDC)
puts "constraints: end"
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Extracted here with the rules and capacitance scale that sign-off takes
# at this corner, so that the view exists before the sign-off run and needs
# none of its files.
extract_parasitics -ext_model_file $rules
write_spef $spef.nominal
puts [exec python3 [file dirname [info script]]/spef_corner.py $spef.nominal $spef $scale]
file delete $spef.nominal
read_spef -corner $corner $spef

write_timing_model -scene $corner -library_name $library -cell_name btr $view
