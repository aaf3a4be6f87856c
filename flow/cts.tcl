# ============================================================================
# cts.tcl : clock trees, SRAM clock advance and timing repair
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_stage place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The planned advance is 1.2 ns. The extracted layout has read from 0.1 ns
# below to 0.05 ns above the tree's estimate, so the window is kept narrow.
set sram_advance      [dict get {btr 1.22 btr_150 1.50} $flow_level]
set advance_tolerance 0.08
set hold_margin       0.05

# Leaves of at most eight, the Liberty fanout limit. A cluster diameter or
# buffer distance of our own made the tree 26 levels deep, so the builder
# picks both.
set tree_options [list \
    -root_buf             sg13g2_buf_16 \
    -buf_list             {sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 \
    -max_skew             0.15]

# ----------------------------------------------------------------------------
# SRAM clock pins off the register tree
# ----------------------------------------------------------------------------
# The SRAMs hang on a branch of their own, built after the register tree,
# so that they see core_clk about 1.2 ns ahead of the registers. That covers
# their input hold without delay cells.
set clock_port_net [[$block findBTerm core_clk] getNet]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    set pin [$inst findITerm A_CLK]
    if {[$pin getNet] ne $clock_port_net} {
        error "cts: [$inst getName]/A_CLK is not on the core_clk port net"
    }
    $pin disconnect
    lappend sram_clock_pins $pin
}

# ----------------------------------------------------------------------------
# Register trees of core_clk and cfg_clk
# ----------------------------------------------------------------------------
clock_tree_synthesis {*}$tree_options
repair_clock_nets

# ----------------------------------------------------------------------------
# SRAM branch
# ----------------------------------------------------------------------------
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] sram_clock_root]
set sram_net  [odb::dbNet_create $block sram_clock]
$sram_root setLocation [expr {[$port_box xMax] + int(20 * $dbu)}] [$port_box yMin]
$sram_root setPlacementStatus PLACED
[$sram_root findITerm A] connect $clock_port_net
[$sram_root findITerm X] connect $sram_net
foreach pin $sram_clock_pins {
    $pin connect $sram_net
}
global_connect
clock_tree_synthesis {*}$tree_options -clk_nets sram_clock

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Port budgets follow the mean clock arrival at the registers, so the SDC is
# read again once the tree is marked built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock advance
# ----------------------------------------------------------------------------
# Too early: buffers go ahead of the SRAM branch. Too late: ahead of the
# register tree.
set register_root [lindex [lmap iterm [$clock_port_net getITerms] \
    {expr {[$iterm getInst] ne $sram_root ? $iterm : [continue]}}] 0]
for {set step 0} {$step < 12} {incr step} {
    set advance [sram_clock_advance]
    puts [format "cts: SRAM clock advance %.3f ns" $advance]
    if {abs($advance - $sram_advance) <= $advance_tolerance} {
        break
    }
    if {$advance > $sram_advance} {
        set load "[$sram_root getName]/A"
    } else {
        set load "[[$register_root getInst] getName]/[[$register_root getMTerm] getName]"
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $load] \
        -buffer_name clock_delay_$step -net_name clock_delay_net_$step
    estimate_parasitics -placement
}
set advance [sram_clock_advance]
if {abs($advance - $sram_advance) > $advance_tolerance} {
    error [format "cts: SRAM clock advance %.3f ns, %.2f ns wanted" $advance $sram_advance]
}
read_constraints

# ----------------------------------------------------------------------------
# Reset distribution
# ----------------------------------------------------------------------------
# At 6.666 ns the shift-mode reset bound needs a balanced tree from each
# reset port, which later repairs must leave as built.
if {$flow_level eq "btr_150"} {
    source [file dirname [info script]]/reset_tree.tcl
    set_dont_touch [get_cells reset_tree_*]
    set_dont_touch [get_nets reset_tree_*]
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------
set widest 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    set widest [expr {max($widest, $loads)}]
}
puts "cts: largest clock net fanout $widest"

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_clock_skew > [report_file cts_skew.txt]
report_figures cts

# The flow holds scan_mode at 0, so the reset ports' shift-mode bound
# through the bypass is reported here with scan_mode at 1.
if {$flow_level eq "btr_150"} {
    set_case_analysis 1 [get_ports scan_mode]
    report_checks -from [get_ports {core_rst_n cfg_rst_n}] -path_delay max -group_path_count 2 \
        -format full -digits 3 > [report_file cts_shift_reset.txt]
    read_constraints
}
write_stage cts
