# ============================================================================
# cts.tcl : clock trees, SRAM clock advance and timing repair
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_stage place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The planned advance is 1.2 ns. The extracted layout has read from 0.1 ns
# below to 0.05 ns above the tree's estimate, so the window is kept narrow.
# The power derivative's branch of buf_16 read 0.1 ns more after extraction
# (1.19 ns here, 1.29 ns on sign-off's parasitics), so it aims that much
# lower to stay at btr_eco's advance.
set sram_advance      [dict get {btr 1.22 btr_150 1.50 btr_lp 1.12} $flow_level]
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

# The power derivative's register tree takes the released options. Leaves
# of buf_4 took about 11 % off the tree's estimated power, but on the
# layout of the mended RTL they gave 0.331 ns of skew at slow against
# btr_eco's 0.133 ns, and the released options 0.203 ns.
#
# Its register tree is held to btr_eco's insertion delay, so the advance
# can only delay the SRAM branch. That branch is built of buf_16 alone with
# a slew aim of 0.3 ns, about 1.0 ns, where the released options gave up
# to 1.5 ns on some placements, past the advance.
set register_tree_options $tree_options
set sram_tree_options     $tree_options
if {$flow_level eq "btr_lp"} {
    set sram_tree_options [list \
        -root_buf               sg13g2_buf_16 \
        -buf_list               {sg13g2_buf_16} \
        -sink_clustering_size   8 \
        -max_skew               0.15 \
        -max_slew               0.3]
}

# The chip's tree and the views' hold figures rest on btr_eco's insertion
# delay, 2.246 ns at slow after extraction, so the derivative's register
# tree is padded at its root up to the mean core_clk arrival below, in this
# stage's estimate at slow. Its tree read 2.65 ns here and 2.28 ns after
# extraction. Each buf_4 ahead of the root adds about 0.12 ns. A tree that
# comes out above the aim gets no padding; up to 0.12 ns over it stands,
# which is about 0.1 ns after extraction, the bound that make
# check-clocks-lp holds the routed layout to.
set register_latency  2.60
set latency_step      0.12
set latency_tolerance 0.12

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
clock_tree_synthesis {*}$register_tree_options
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
clock_tree_synthesis {*}$sram_tree_options -clk_nets sram_clock

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Port budgets follow the mean clock arrival at the registers, so the SDC is
# read again once the tree is marked built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register insertion delay
# ----------------------------------------------------------------------------
# A buffer goes ahead of the root while it brings the mean nearer the aim.
if {$flow_level eq "btr_lp"} {
    set latency [mean_clock_arrival core_clk slow]
    for {set step 0} {$step < 8 && $register_latency - $latency > $latency_step / 2} {incr step} {
        puts [format "cts: register insertion delay %.3f ns" $latency]
        set root_pin [lindex [lmap iterm [$clock_port_net getITerms] \
            {expr {[$iterm getInst] ne $sram_root ? $iterm : [continue]}}] 0]
        insert_buffer -buffer_cell sg13g2_buf_4 \
            -load_pins [get_pins "[[$root_pin getInst] getName]/[[$root_pin getMTerm] getName]"] \
            -buffer_name clock_latency_$step -net_name clock_latency_net_$step
        estimate_parasitics -placement
        set before  $latency
        set latency [mean_clock_arrival core_clk slow]
        set latency_step [expr {$latency - $before}]
    }
    puts [format "cts: register insertion delay %.3f ns" $latency]
    if {abs($latency - $register_latency) > $latency_tolerance} {
        error [format "cts: register insertion delay %.3f ns, %.2f ns wanted" $latency $register_latency]
    }
}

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
if {$flow_level eq "btr_lp" && abs([mean_clock_arrival core_clk slow] - $register_latency) > $latency_tolerance} {
    error [format "cts: the advance left the register insertion delay at %.3f ns, %.2f ns wanted" \
        [mean_clock_arrival core_clk slow] $register_latency]
}
read_constraints

# ----------------------------------------------------------------------------
# Reset distribution
# ----------------------------------------------------------------------------
# At 6.666 ns the shift-mode reset bound needs a balanced tree from each
# reset port, which later repairs must leave as built. The power derivative
# takes it too, because btr_eco kept only 0.16 ns of that bound in shift
# mode at 8.70 ns with the released buffering.
if {$flow_level in {btr_150 btr_lp}} {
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
if {$flow_level in {btr_150 btr_lp}} {
    set_case_analysis 1 [get_ports scan_mode]
    report_checks -from [get_ports {core_rst_n cfg_rst_n}] -path_delay max -group_path_count 2 \
        -format full -digits 3 > [report_file cts_shift_reset.txt]
    read_constraints
}
write_stage cts
