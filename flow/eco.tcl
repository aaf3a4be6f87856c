# ============================================================================
# eco.tcl : kit-update ECO on the frozen database
# ============================================================================

source [file dirname [info script]]/setup.tcl

set kit_dir $::env(ECO_KIT)

read_stage start

set block [ord::get_db_block]
set hold_margin      0.05
set layer_adjustment 0.25
set antenna_rounds   3

# ----------------------------------------------------------------------------
# Updated kit
# ----------------------------------------------------------------------------
proc kit_list {name} {
    set items {}
    foreach line [split [file_text $::kit_dir/$name] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend items $line
        }
    }
    if {![llength $items]} {
        error "eco: $::kit_dir/$name lists nothing"
    }
    return $items
}

set banned_cells [kit_list dont_use.txt]
set_dont_use $banned_cells

# The flow's wire values at each corner, from the updated kit's copy
proc set_eco_rc {} {
    set lines [split [file_text $::kit_dir/setRC.tcl] \n]
    dict for {corner scale} $::corner_cap_scale {
        foreach line $lines {
            if {![regexp {^\s*set_(layer|wire)_rc\s} $line]} {
                continue
            }
            if {[regexp -- {-capacitance\s+(\S+)} $line -> cap]} {
                regsub -- {-capacitance\s+\S+} $line "-capacitance [expr {$cap * $scale}]" line
            }
            eval "$line -corner $corner"
        }
    }
}
set_eco_rc

# Extraction with the updated rules: max RC for slow, min RC for fast
set corner_rules {slow rcx_max.rules fast rcx_min.rules}
proc extract_corners {name} {
    dict for {corner rules} $::corner_rules {
        extract_parasitics -ext_model_file $::kit_dir/$rules
        write_spef $::flow_dir/${name}_$corner.spef
    }
    dict for {corner rules} $::corner_rules {
        read_spef -corner $corner $::flow_dir/${name}_$corner.spef
    }
}

proc is_physical {master} {
    regexp {^sg13g2_(fill|decap)_} $master
}

# ----------------------------------------------------------------------------
# Frozen state
# ----------------------------------------------------------------------------
set frozen_cells [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_physical $master]} {
        dict set frozen_cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

set frozen_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set frozen_nets [$net getName] [net_pins $net]
    }
}

remove_fillers

extract_corners start
report_figures start

# ----------------------------------------------------------------------------
# Routing session
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer $layer_adjustment
}
file delete [report_file eco_congestion.rpt]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Banned cells
# ----------------------------------------------------------------------------
# The weakest buffer and the delay cells become the next buffer. Hold
# repair then restores what delay the cells gave.
set replacement {
    sg13g2_buf_1         sg13g2_buf_2
    sg13g2_dlygate4sd1_1 sg13g2_buf_2
    sg13g2_dlygate4sd2_1 sg13g2_buf_2
    sg13g2_dlygate4sd3_1 sg13g2_buf_2
}

# A four-input multiplexer becomes two multiplexers on S0 and one on S1
proc split_mux4 {inst} {
    set block  [ord::get_db_block]
    set mux2   [[ord::get_db] findMaster sg13g2_mux2_1]
    set name   [$inst getName]
    set pins   {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    foreach pin {A0 A1 A2 A3 S0 S1 X} {
        if {![dict exists $pins $pin]} {
            error "eco: $name has no net on $pin"
        }
    }
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst

    set low  [odb::dbNet_create $block ${name}_eco_low]
    set high [odb::dbNet_create $block ${name}_eco_high]
    set cells {}
    foreach {suffix a0 a1 select out} [list \
            eco_mux_low  [dict get $pins A0] [dict get $pins A1] [dict get $pins S0] $low \
            eco_mux_high [dict get $pins A2] [dict get $pins A3] [dict get $pins S0] $high \
            eco_mux_out  $low $high [dict get $pins S1] [dict get $pins X]] {
        set cell [odb::dbInst_create $block $mux2 ${name}_$suffix]
        [$cell findITerm A0] connect $a0
        [$cell findITerm A1] connect $a1
        [$cell findITerm S] connect $select
        [$cell findITerm X] connect $out
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend cells $cell
    }
    return $cells
}

set replaced [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $banned_cells} {
        continue
    }
    dict incr replaced $master
    if {[dict exists $replacement $master]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $replacement $master]]
    } elseif {$master eq "sg13g2_mux4_1"} {
        split_mux4 $inst
    } else {
        error "eco: no replacement for $master"
    }
}
dict for {master count} $replaced {
    puts "eco: $count $master replaced"
}
global_connect

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------
proc unchanged {inst} {
    set name [$inst getName]
    if {![dict exists $::frozen_cells $name]} {
        return 0
    }
    expr {[dict get $::frozen_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]}
}

# Unchanged cells are locked, so only new and resized cells move.
proc lock_unchanged {} {
    set ::locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
            $inst setPlacementStatus LOCKED
            lappend ::locked $inst
        }
    }
}

proc unlock {} {
    foreach inst $::locked {
        $inst setPlacementStatus PLACED
    }
    set ::locked {}
}

lock_unchanged
detailed_placement
check_placement
unlock
global_connect

# ----------------------------------------------------------------------------
# Changes against the frozen database
# ----------------------------------------------------------------------------
proc cell_changes {} {
    set changes {}
    set present [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        dict set present $name 1
        if {[is_physical $master]} {
            continue
        }
        if {![dict exists $::frozen_cells $name]} {
            lappend changes [list added $name - $master]
            continue
        }
        lassign [dict get $::frozen_cells $name] before x y orient
        set kinds {}
        if {$before ne $master} {
            lappend kinds resized
        }
        if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            lappend kinds moved
        }
        if {[llength $kinds]} {
            lappend changes [list [join $kinds ,] $name $before $master]
        }
    }
    dict for {name frozen} $::frozen_cells {
        if {![dict exists $present $name]} {
            lappend changes [list removed $name [lindex $frozen 0] -]
        }
    }
    return $changes
}

set changed_cells [dict create]
foreach change [cell_changes] {
    dict set changed_cells [lindex $change 1] 1
}

# ----------------------------------------------------------------------------
# Wires of touched nets
# ----------------------------------------------------------------------------
# A net whose pins changed, or whose cells were resized or moved, loses its
# wires and is routed again.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set touched [expr {![dict exists $frozen_nets [$net getName]]
                       || [dict get $frozen_nets [$net getName]] ne [net_pins $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
    }
    if {$touched} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: wires of $rerouted nets removed"

global_route -end_incremental -congestion_report_file [report_file eco_congestion.rpt]
if {[file exists [report_file eco_congestion.rpt]] && [file size [report_file eco_congestion.rpt]] > 0} {
    error "eco: global route left overflow, see [report_file eco_congestion.rpt]"
}

# ----------------------------------------------------------------------------
# Antennas and detailed route
# ----------------------------------------------------------------------------
proc repair_antenna_cells {} {
    lock_unchanged
    repair_antennas $::diode_cell -iterations 5 -ratio_margin 30
    check_placement
    unlock
    global_connect
}

# Rerouted long nets can break the antenna rules again, so the route is
# repeated after each further repair.
repair_antenna_cells
for {set round 1} {1} {incr round} {
    detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
        -output_drc [report_file eco_drc.rpt] -verbose 1
    check_antennas -report_file [report_file eco_antennas.rpt]
    if {[file size [report_file eco_antennas.rpt]] == 0} {
        break
    }
    if {$round == $antenna_rounds} {
        error "eco: antenna violations after $round routes, see [report_file eco_antennas.rpt]"
    }
    repair_antenna_cells
}
if {[file size [report_file eco_drc.rpt]] > 0} {
    error "eco: detailed route left violations, see [report_file eco_drc.rpt]"
}

set left [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] in $banned_cells ? [$inst getName] : [continue]}
}]
if {[llength $left]} {
    error "eco: [llength $left] banned cells left, first [lindex $left 0]"
}
set changes [cell_changes]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_stage eco
write_verilog -remove_cells $fill_cells $flow_dir/btr.v

# A cell that was resized and then moved by legalization is listed once
# as resized,moved. It counts under both kinds, and once in the share.
set counts [dict create added 0 removed 0 resized 0 moved 0]
foreach change $changes {
    foreach kind [split [lindex $change 0] ,] {
        dict incr counts $kind
    }
}
set share [expr {100.0 * [llength $changes] / [dict size $frozen_cells]}]
set summary [format "%d of %d instances changed, %.2f %%; %s" \
    [llength $changes] [dict size $frozen_cells] $share \
    [join [lmap {kind count} $counts {string cat $kind " " $count}] ", "]]

set list [open $flow_dir/eco_changes.txt w]
puts $list "# Cells changed against the frozen database, written by flow/eco.tcl"
puts $list "# $summary"
puts $list [format "%-14s %-20s %-20s %s" change before after instance]
foreach change [lsort -index 1 $changes] {
    lassign $change kind name before after
    puts $list [format "%-14s %-20s %-20s %s" $kind $before $after $name]
}
close $list
puts "eco: $summary"

# ----------------------------------------------------------------------------
# Figures on extracted parasitics
# ----------------------------------------------------------------------------
extract_corners eco
report_figures eco
