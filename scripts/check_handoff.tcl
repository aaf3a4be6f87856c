# ============================================================================
# check_handoff.tcl : one timing session on the hand-off views
# ============================================================================

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_VERILOG)
link_design $::env(CHECK_TOP)

puts "constraints: begin"
read_sdc $::env(CHECK_SDC)
puts "constraints: end"
if {!$::env(CHECK_FIGURES)} {
    exit
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A driver without a net, such as an open Q_N, has nothing to annotate.
if {$::env(CHECK_SPEF) ne ""} {
    puts "parasitics: begin"
    read_spef $::env(CHECK_SPEF)
    puts "parasitics: end"
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
            puts "annotation: $count $section drivers"
            continue
        }
        set name [string trim $line]
        if {$section eq "" || $name eq ""} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } else {
            set net [get_nets -quiet $name]
        }
        if {$net ni {"" NULL}} {
            puts "unannotated: $section [get_full_name $net] at $name"
        }
    }
}

# ----------------------------------------------------------------------------
# Worst slack at each port
# ----------------------------------------------------------------------------
foreach port [get_ports *] {
    puts [format "figure: %s %s %s %s" [get_full_name $port] [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]]
}
