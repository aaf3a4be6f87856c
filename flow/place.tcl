# ============================================================================
# place.tcl : global placement, scan stitching and design repair
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl

read_stage floorplan

set place_density 0.60

# ----------------------------------------------------------------------------
# First placement for the scan order
# ----------------------------------------------------------------------------
global_placement -skip_io -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source [file dirname [info script]]/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -buffer_cell $port_buffer
global_connect

# ----------------------------------------------------------------------------
# Timing-driven placement at both corners
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density

# The port buffers of the grade and the power derivative stand at their
# pins and are kept there, out of reach of timing repair. Timing-driven
# placement has replaced some of them by then, so every buffer on a port's
# net counts as its port buffer. The reset ports get theirs with the reset
# tree. Placed by timing, some went over a millimetre into the block, and a
# port that drives so long a wire is timed by the chip's view up to 70 ps
# apart from the layout.
if {$flow_level in {btr_150 btr_lp}} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set moved 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {core_rst_n cfg_rst_n}} {
            continue
        }
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            set master [$inst getMaster]
            set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
            set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
            $inst setLocation $x $y
            set_dont_touch [get_cells [$inst getName]]
            incr moved
        }
    }
    puts "place: $moved port buffers at their pins"
}

# ----------------------------------------------------------------------------
# Clock gates of the power derivative
# ----------------------------------------------------------------------------
# Each gate goes to the centre of the registers that it clocks, so that its
# branch of the tree stays short and its clock pin is reached at about the
# time of its registers. The placer left some of them 1.2 mm from there.
if {$flow_level eq "btr_lp"} {
    set block [ord::get_db_block]
    set gates 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set sinks 0
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr sinks
            }
        }
        if {!$sinks} {
            error "place: clock gate [$inst getName] clocks nothing"
        }
        $inst setLocation [expr {round($sum_x / $sinks)}] [expr {round($sum_y / $sinks)}]
        incr gates
    }
    puts "place: $gates clock gates at the centre of their registers"
}

estimate_parasitics -placement
repair_design
global_connect

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > [report_file place_check_setup.txt]
set findings [string trim [file_text [report_file place_check_setup.txt]]]
if {$findings ne ""} {
    puts $findings
    error "place: the constraints leave gaps"
}

foreach net {VDD VSS} {
    check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_figures place
write_stage place

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------
# A trial global route on the saved placement; its overflow is only reported.
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -allow_congestion -verbose -congestion_report_file [report_file place_congestion.rpt]
