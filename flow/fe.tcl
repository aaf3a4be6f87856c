# ============================================================================
# fe.tcl : functional ECO of the btr_eco database
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl

# The updated kit's wire values hold in every step, since the stage reads
# them through kit_dir.
set kit_dir     $::env(FE_KIT)
set patch_file  $::env(FE_PATCH)
set chain_file  $::env(FE_CHAINS)

read_stage start

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set max_fanout       8
set setup_margin     0.5
set hold_margin      0.05
set layer_adjustment 0.25
set antenna_rounds   3
set join_cell        sg13g2_or2_1
set tie_low          sg13g2_tielo
set tie_high         sg13g2_tiehi

# ----------------------------------------------------------------------------
# Updated kit
# ----------------------------------------------------------------------------
set banned_cells [kit_cells $kit_dir/dont_use.txt]
set_dont_use $banned_cells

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
# State of btr_eco
# ----------------------------------------------------------------------------
set base_cells [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_physical $master]} {
        dict set base_cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

set base_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set base_nets [$net getName] [net_pins $net]
    }
}

remove_fillers
extract_corners start
report_figures start

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer $layer_adjustment
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Names and nets
# ----------------------------------------------------------------------------
# The database keeps the brackets of bus bits escaped.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet [db_name $name]]
    if {$net eq "NULL"} {
        error "fe: net $name is not in the database"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "fe: instance $name is not in the database"
    }
    return $inst
}

proc new_inst {master name} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "fe: no cell $master"
    }
    if {$master in $::banned_cells} {
        error "fe: $name would be the banned cell $master"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $cell [db_name $name]]
    lappend ::added_cells $inst
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "fe: [$inst getName] has no input"
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "fe: [$inst getName] has no output"
}

proc fanout {net} {
    llength [input_pins $net]
}

proc unloaded {inst} {
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {![llength $outputs]} {
        return 0
    }
    foreach iterm $outputs {
        set net [$iterm getNet]
        if {$net ne "NULL" && ([fanout $net] || [llength [$net getBTerms]])} {
            return 0
        }
    }
    return 1
}

set added_cells {}
set tie_count 0

# A constant input takes a tie cell of its own, placed beside it later.
proc tie_net {value} {
    set master [expr {$value ? $::tie_high : $::tie_low}]
    set tie [new_inst $master fe_tie_[incr ::tie_count]]
    set net [odb::dbNet_create [ord::get_db_block] fe_tie_net_$::tie_count]
    [output_of $tie] connect $net
    return $net
}

# ----------------------------------------------------------------------------
# Patch from the resynthesized netlist
# ----------------------------------------------------------------------------
set unloaded_before [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [unloaded $inst]} {
        dict set unloaded_before [$inst getName] 1
    }
}

set patch_lines {}
foreach line [split [file_text $patch_file] \n] {
    if {$line ne "" && ![string match #* $line]} {
        lappend patch_lines [split $line \t]
    }
}

set new_registers {}
set references [dict create]
foreach fields $patch_lines {
    switch [lindex $fields 0] {
        net {
            odb::dbNet_create $block [db_name [lindex $fields 1]]
        }
        register {
            lassign $fields kind name master clock_like reset_like
            if {![dict exists $scan_twins $master]} {
                error "fe: register $name is a $master, which has no scan twin"
            }
            set inst [new_inst [dict get $scan_twins $master] $name]
            lappend new_registers $inst
            dict set references [$inst getName] [list $clock_like $reset_like]
        }
        cell {
            new_inst [lindex $fields 2] [lindex $fields 1]
        }
    }
}

proc patch_net {kind name} {
    switch $kind {
        old   { return [find_net $name] }
        new   { return [find_net $name] }
        const { return [tie_net $name] }
    }
    error "fe: net kind $kind in the patch"
}

set joined 0
foreach fields $patch_lines {
    switch [lindex $fields 0] {
        connect {
            lassign $fields kind instance pin net_kind net_name
            set iterm [[find_inst $instance] findITerm $pin]
            if {$iterm eq "NULL"} {
                error "fe: $instance has no pin $pin"
            }
            $iterm connect [patch_net $net_kind $net_name]
        }
        join {
            # The register takes its released input ORed with the new term.
            lassign $fields kind register net_kind net_name
            set flop [find_inst $register]
            set data [$flop findITerm D]
            set released [$data getNet]
            set gate [new_inst $join_cell fe_join_[incr joined]]
            set joined_net [odb::dbNet_create $block fe_join_net_$joined]
            $data disconnect
            [$gate findITerm A] connect $released
            [$gate findITerm B] connect [patch_net $net_kind $net_name]
            [$gate findITerm X] connect $joined_net
            $data connect $joined_net
        }
    }
}
puts "fe: [llength $new_registers] registers, [llength $added_cells] cells added from the patch, $joined joins"

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------
# A released gate whose output no longer has a load is removed, and so on
# back through its cone. Gates that had no load in btr_eco already are left
# as they are.
set swept {}
for {set pass 0} {1} {incr pass} {
    set dead {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_physical [$master getName]] || [$inst isDoNotTouch]
                || [dict exists $unloaded_before [$inst getName]]} {
            continue
        }
        if {[unloaded $inst]} {
            lappend dead $inst
        }
    }
    if {![llength $dead]} {
        break
    }
    foreach inst $dead {
        lappend swept [$inst getName]
        odb::dbInst_destroy $inst
    }
}
puts "fe: [llength $swept] dead gates swept"

# ----------------------------------------------------------------------------
# First places
# ----------------------------------------------------------------------------
# Each new cell starts at the mean place of the placed cells it shares nets
# with, over a few passes so that chains of new cells follow.
proc placed_neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst && [$cell getPlacementStatus] ni {NONE UNPLACED}} {
                lappend points [inst_center $cell]
            }
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                                     [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
            }
        }
    }
    return $points
}

proc place_near {inst x y} {
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setOrient R0
    $inst setPlacementStatus PLACED
}

proc place_new {cells} {
    for {set pass 0} {$pass < 6} {incr pass} {
        set placed {}
        foreach inst $cells {
            if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
                continue
            }
            set points [placed_neighbours $inst]
            if {![llength $points]} {
                continue
            }
            set sx 0.0
            set sy 0.0
            foreach point $points {
                set sx [expr {$sx + [lindex $point 0]}]
                set sy [expr {$sy + [lindex $point 1]}]
            }
            lappend placed [list $inst [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
        }
        foreach entry $placed {
            place_near {*}$entry
        }
    }
    foreach inst $cells {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            error "fe: [$inst getName] has no placed neighbour"
        }
    }
}

# Cells of btr_eco are locked, so only the new cells move.
proc unchanged {inst} {
    set name [$inst getName]
    if {![dict exists $::base_cells $name]} {
        return 0
    }
    expr {[dict get $::base_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]}
}

proc legalize_new {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    check_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

place_new $added_cells
legalize_new

# ----------------------------------------------------------------------------
# Loads on nets with a fanout limit
# ----------------------------------------------------------------------------
# Sinks join the net while it has room. Otherwise the net's driver, a buffer
# or an inverter, gets a twin on the same input, and the sinks go to the
# twin's output.
set added_buffers 0
proc attach_loads {net iterms name} {
    if {[fanout $net] + [llength $iterms] <= $::max_fanout} {
        foreach iterm $iterms {
            $iterm connect $net
        }
        return $net
    }
    if {[llength $iterms] > $::max_fanout} {
        error "fe: [llength $iterms] loads for one net of $name"
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
        error "fe: net [$net getName] of $name is full and its driver is no buffer"
    }
    set source [$driver getInst]
    set twin [new_inst [[$source getMaster] getName] fe_${name}_buffer_[incr ::added_buffers]]
    set twin_net [odb::dbNet_create [ord::get_db_block] fe_${name}_net_$::added_buffers]
    $twin_net setSigType [$net getSigType]
    [output_of $twin] connect $twin_net
    foreach iterm $iterms {
        $iterm connect $twin_net
    }
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
        lassign [iterm_center $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    place_near $twin [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
    attach_loads [[input_of $source] getNet] [list [input_of $twin]] $name
    return $twin_net
}

# Groups of at most max_fanout registers, in serpentine order
proc groups_of {flops} {
    set ordered [snake_order $flops inst_center]
    set count [expr {([llength $ordered] + $::max_fanout - 1) / $::max_fanout}]
    set groups {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * [llength $ordered] / $count}]
        set last [expr {($index + 1) * [llength $ordered] / $count - 1}]
        lappend groups [lrange $ordered $first $last]
    }
    return $groups
}

proc center_of {insts} {
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
        lassign [inst_center $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# Each group of new flops gets a leaf buffer of its own, the twin of its
# reference register's leaf, on the tree net of the same depth and root
# that lies nearest and has room. No new flop hangs on an existing leaf.
proc tree_path {net} {
    set path [list $net]
    while 1 {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            break
        }
        set net [[input_of $inst] getNet]
        lappend path $net
    }
    return $path
}

set leaf_count 0
set by_reference [dict create]
foreach inst $new_registers {
    set reference [lindex [dict get $references [$inst getName]] 0]
    dict lappend by_reference $reference $inst
}

set tree_cache [dict create]
dict for {reference flops} $by_reference {
    set leaf_net [[[find_inst $reference] findITerm CLK] getNet]
    set path [tree_path $leaf_net]
    if {[llength $path] < 2} {
        error "fe: the clock of $reference has no buffer above its registers"
    }
    set leaf_buffer [[driver_of $leaf_net] getInst]
    set depth [llength $path]
    set root [lindex $path end]

    # Tree nets one level above the leaves under the same root
    set parents [dict create]
    foreach other [$block getInsts] {
        if {[[$other getMaster] getName] ni $scan_masters && ![string match sg13g2_dfrbp* [[$other getMaster] getName]]} {
            continue
        }
        set clock_net [[$other findITerm CLK] getNet]
        if {$clock_net eq "NULL"} {
            continue
        }
        set key [$clock_net getName]
        if {![dict exists $tree_cache $key]} {
            dict set tree_cache $key [tree_path $clock_net]
        }
        set other_path [dict get $tree_cache $key]
        if {[llength $other_path] == $depth && [lindex $other_path end] eq $root} {
            dict set parents [[lindex $other_path 1] getName] [lindex $other_path 1]
        }
    }

    foreach group [groups_of $flops] {
        lassign [center_of $group] gx gy
        set best ""
        set best_distance 1e12
        dict for {name parent} $parents {
            if {[fanout $parent] >= $max_fanout} {
                continue
            }
            set sinks [input_pins $parent]
            set sx 0.0
            set sy 0.0
            foreach iterm $sinks {
                lassign [iterm_center $iterm] x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
            set distance [expr {hypot($sx / [llength $sinks] - $gx, $sy / [llength $sinks] - $gy)}]
            if {$distance < $best_distance} {
                set best $parent
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "fe: no tree net under [$root getName] has room for a leaf"
        }
        set leaf [new_inst [[$leaf_buffer getMaster] getName] fe_clock_leaf_[incr leaf_count]]
        set net [odb::dbNet_create $block fe_clknet_leaf_${leaf_count}_[plain_name [$root getName]]]
        $net setSigType CLOCK
        [input_of $leaf] connect $best
        [output_of $leaf] connect $net
        foreach flop $group {
            [$flop findITerm CLK] connect $net
        }
        place_near $leaf $gx $gy
        puts [format "fe: clock leaf %d on %s, %d flops, %.0f um from its parent's sinks" \
            $leaf_count [$best getName] [llength $group] $best_distance]
    }
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set by_reset [dict create]
foreach inst $new_registers {
    set reference [lindex [dict get $references [$inst getName]] 1]
    if {[string match tie:* $reference]} {
        [$inst findITerm RESET_B] connect [tie_net 1]
        continue
    }
    dict lappend by_reset $reference $inst
}
dict for {reference flops} $by_reset {
    set net [[[find_inst $reference] findITerm RESET_B] getNet]
    foreach group [groups_of $flops] {
        attach_loads $net [lmap flop $group {$flop findITerm RESET_B}] reset
    }
}

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------
# The new flops join the core_clk chain at the pair of neighbours in
# u_regs that lies nearest to them, in nearest-neighbour order from the
# first of the pair. Their scan enable comes from that flop's net.
set chains [dict create]
foreach line [split [file_text $chain_file] \n] {
    if {$line eq "" || [string match #* $line] || [string match chain\t* $line]} {
        continue
    }
    lassign [split $line \t] chain clock scan_in scan_out position instance
    dict lappend chains $chain [list $clock $instance]
}

lassign [center_of $new_registers] cx cy
set best ""
set best_distance 1e12
dict for {chain members} $chains {
    for {set index 0} {$index + 1 < [llength $members]} {incr index} {
        lassign [lindex $members $index] clock first
        lassign [lindex $members [expr {$index + 1}]] - second
        if {$clock ne "core_clk" || ![string match u_regs.* $first]} {
            continue
        }
        set first_inst [find_inst $first]
        set second_inst [find_inst $second]
        lassign [inst_center $first_inst] x1 y1
        lassign [inst_center $second_inst] x2 y2
        set distance [expr {hypot($x1 - $cx, $y1 - $cy) + hypot($x2 - $cx, $y2 - $cy)}]
        if {$distance < $best_distance} {
            set best [list $chain $first_inst $second_inst]
            set best_distance $distance
        }
    }
}
if {$best eq ""} {
    error "fe: no core_clk chain passes u_regs in $chain_file"
}
lassign $best stitch_chain stitch_first stitch_second

set ordered {}
set left $new_registers
set here [inst_center $stitch_first]
while {[llength $left]} {
    set nearest 0
    set nearest_distance 1e12
    for {set index 0} {$index < [llength $left]} {incr index} {
        lassign [inst_center [lindex $left $index]] x y
        set distance [expr {hypot($x - [lindex $here 0], $y - [lindex $here 1])}]
        if {$distance < $nearest_distance} {
            set nearest $index
            set nearest_distance $distance
        }
    }
    set inst [lindex $left $nearest]
    lappend ordered $inst
    set here [inst_center $inst]
    set left [lreplace $left $nearest $nearest]
}

set next_scan [$stitch_second findITerm SCD]
set chain_net [$next_scan getNet]
$next_scan disconnect
foreach inst $ordered {
    [$inst findITerm SCD] connect $chain_net
    set chain_net [output_net $inst Q fe_scan_[plain_name [$inst getName]]]
}
$next_scan connect $chain_net

set enable_net [[$stitch_first findITerm SCE] getNet]
foreach group [groups_of $new_registers] {
    attach_loads $enable_net [lmap flop $group {$flop findITerm SCE}] scan_enable
}
puts "fe: [llength $ordered] flops stitched into chain $stitch_chain after [plain_name [$stitch_first getName]]"

set chain_list [open $flow_dir/fe_chain_insert.tsv w]
puts $chain_list "# New flops in chain order, written by flow/fe.tcl"
puts $chain_list "chain\tafter\tbefore\tinstance"
foreach inst $ordered {
    puts $chain_list "$stitch_chain\t[plain_name [$stitch_first getName]]\t[plain_name [$stitch_second getName]]\t[plain_name [$inst getName]]"
}
close $chain_list

# Ties added above are placed beside their loads.
place_new $added_cells
global_connect
legalize_new

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Clusters on a grid over the standard-cell area, for the next change in
# metal only. Inputs are tied low, outputs stay open, and no spare is in a
# chain. A grid point inside a macro's halo or the keep-out gets none.
set spare_pitch 250.0
set spare_kinds {
    sg13g2_sdfrbp_1 1
    sg13g2_nand2_2  2
    sg13g2_nor2_2   2
    sg13g2_xor2_1   1
    sg13g2_mux2_2   2
    sg13g2_a21oi_2  2
    sg13g2_o21ai_1  2
    sg13g2_inv_2    2
    sg13g2_buf_2    2
}

set core [$block getCoreArea]
set keep_away {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_away [list [expr {[$box xMin] / $dbu - $macro_halo}] [expr {[$box yMin] / $dbu - $macro_halo}] \
                                [expr {[$box xMax] / $dbu + $macro_halo}] [expr {[$box yMax] / $dbu + $macro_halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_away [list [expr {[$box xMin] / $dbu - 20}] [expr {[$box yMin] / $dbu - 20}] \
                            [expr {[$box xMax] / $dbu + 20}] [expr {[$box yMax] / $dbu + 20}]]
}

set spares {}
set spare_count 0
set cluster 0
set columns [expr {int(floor(([$core dx] / $dbu) / $spare_pitch))}]
set rows [expr {int(floor(([$core dy] / $dbu) / $spare_pitch))}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] / $dbu + ($column + 0.5) * $spare_pitch}]
        set y [expr {[$core yMin] / $dbu + ($row + 0.5) * $spare_pitch}]
        set free 1
        foreach box $keep_away {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set free 0
            }
        }
        if {!$free} {
            continue
        }
        incr cluster
        set tie [new_inst $tie_low spare_${cluster}_tie]
        set tie_output [odb::dbNet_create $block spare_${cluster}_low]
        [output_of $tie] connect $tie_output
        place_near $tie $x $y
        lappend spares $tie
        set tied 0
        foreach {master count} $spare_kinds {
            for {set index 0} {$index < $count} {incr index} {
                set spare [new_inst $master spare_${cluster}_[incr spare_count]]
                foreach iterm [$spare getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie_output
                        incr tied
                    }
                }
                place_near $spare $x $y
                lappend spares $spare
            }
        }
        # One tie cell drives every input of its cluster, so the tie net
        # gets a second tie cell when the inputs pass the fanout limit.
        if {$tied > $max_fanout} {
            set pins [input_pins $tie_output]
            set extra_index 0
            for {set first $max_fanout} {$first < [llength $pins]} {incr first $max_fanout} {
                set extra [new_inst $tie_low spare_${cluster}_tie_[incr extra_index]]
                set extra_net [odb::dbNet_create $block spare_${cluster}_low_$extra_index]
                [output_of $extra] connect $extra_net
                foreach iterm [lrange $pins $first [expr {$first + $max_fanout - 1}]] {
                    $iterm disconnect
                    $iterm connect $extra_net
                }
                place_near $extra $x $y
                lappend spares $extra
            }
        }
    }
}
foreach spare $spares {
    $spare setDoNotTouch 1
}
global_connect
legalize_new
puts "fe: [llength $spares] spare cells in $cluster clusters on a $spare_pitch um grid"

# ----------------------------------------------------------------------------
# Repair of what the change reaches
# ----------------------------------------------------------------------------
# Released cells and nets that no new cell touches are held, so the repair
# sizes and buffers only the change, which holds every cell that btr_eco
# lacks.
proc repair_change {parasitics} {
    set block [ord::get_db_block]
    set change [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::base_cells $name] && ![string match spare_* $name]} {
            dict set change $name 1
        }
    }
    set held_cells {}
    set held_nets {}
    foreach inst [$block getInsts] {
        if {![dict exists $change [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_cells $inst
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch]} {
            continue
        }
        set touched 0
        foreach iterm [$net getITerms] {
            if {[dict exists $change [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
        if {!$touched} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }

    if {$parasitics eq "placement"} {
        estimate_parasitics -placement
        repair_design
    }
    repair_timing -setup -setup_margin $::setup_margin
    repair_timing -hold -hold_margin $::hold_margin

    foreach inst $held_cells {
        $inst setDoNotTouch 0
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    legalize_new
    global_connect
}

repair_change placement

# ----------------------------------------------------------------------------
# Changes against btr_eco
# ----------------------------------------------------------------------------
proc cell_changes {} {
    set changes {}
    set present [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        dict set present $name 1
        if {[is_physical $master] || [string match spare_* $name]} {
            continue
        }
        if {![dict exists $::base_cells $name]} {
            lappend changes [list added $name - $master]
            continue
        }
        lassign [dict get $::base_cells $name] before x y orient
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
    dict for {name base} $::base_cells {
        if {![dict exists $present $name]} {
            lappend changes [list removed $name [lindex $base 0] -]
        }
    }
    return $changes
}

proc write_changes {changes path} {
    set counts [dict create added 0 removed 0 resized 0 moved 0]
    foreach change $changes {
        foreach kind [split [lindex $change 0] ,] {
            dict incr counts $kind
        }
    }
    set share [expr {100.0 * [llength $changes] / [dict size $::base_cells]}]
    set summary [format "%d of %d instances changed, %.2f %%; %s; %d spare cells apart" \
        [llength $changes] [dict size $::base_cells] $share \
        [join [lmap {kind count} $counts {string cat $kind " " $count}] ", "] [llength $::spares]]
    set list [open $path w]
    puts $list "# Cells changed against btr_eco, written by flow/fe.tcl"
    puts $list "# $summary"
    puts $list [format "%-14s %-20s %-20s %s" change before after instance]
    foreach change [lsort -index 1 $changes] {
        lassign $change kind name before after
        puts $list [format "%-14s %-20s %-20s %s" $kind $before $after $name]
    }
    close $list
    return $summary
}

puts "fe: before routing, [write_changes [cell_changes] $flow_dir/fe_changes_placed.txt]"
write_def $flow_dir/place.def

# ----------------------------------------------------------------------------
# Routing of the change
# ----------------------------------------------------------------------------
# A net whose pins changed, or that reaches a new, resized or moved cell,
# loses its wires and is routed again. Rerouted long nets can break the
# antenna rules again, so the route is repeated after each further repair.
proc repair_antenna_cells {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    repair_antennas $::diode_cell -iterations 5 -ratio_margin 30
    check_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
}

proc route_change {name} {
    set block [ord::get_db_block]
    set changed [dict create]
    foreach change [cell_changes] {
        dict set changed [lindex $change 1] 1
    }
    foreach spare $::spares {
        dict set changed [$spare getName] 1
    }
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set touched [expr {![dict exists $::routed_nets [$net getName]]
                           || [dict get $::routed_nets [$net getName]] ne [net_pins $net]}]
        if {!$touched} {
            foreach iterm [$net getITerms] {
                if {[dict exists $changed [[$iterm getInst] getName]]} {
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
    puts "fe: $name, wires of $rerouted nets removed"

    file delete [report_file ${name}_congestion.rpt]
    global_route -end_incremental -congestion_report_file [report_file ${name}_congestion.rpt]
    if {[file exists [report_file ${name}_congestion.rpt]] && [file size [report_file ${name}_congestion.rpt]] > 0} {
        error "fe: global route left overflow, see [report_file ${name}_congestion.rpt]"
    }

    repair_antenna_cells
    for {set round 1} {1} {incr round} {
        detailed_route -bottom_routing_layer $::route_bottom -top_routing_layer $::route_top \
            -output_drc [report_file ${name}_drc.rpt] -verbose 1
        check_antennas -report_file [report_file ${name}_antennas.rpt]
        if {[file size [report_file ${name}_antennas.rpt]] == 0} {
            break
        }
        if {$round == $::antenna_rounds} {
            error "fe: antenna violations after $round routes, see [report_file ${name}_antennas.rpt]"
        }
        repair_antenna_cells
    }
    if {[file size [report_file ${name}_drc.rpt]] > 0} {
        error "fe: detailed route left violations, see [report_file ${name}_drc.rpt]"
    }
}

set routed_nets $base_nets
route_change route

# ----------------------------------------------------------------------------
# Repair on the routed change
# ----------------------------------------------------------------------------
# The placement estimate misses the long wires between the resampler and
# the register port, so setup and hold are repaired once more on extracted
# wires and the change is routed again.
set routed_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set routed_nets [$net getName] [net_pins $net]
    }
}
extract_corners route
report_figures route
global_route -start_incremental
repair_change extracted
route_change reroute

set left [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] in $banned_cells ? [$inst getName] : [continue]}
}]
if {[llength $left]} {
    error "fe: [llength $left] banned cells, first [lindex $left 0]"
}

# ----------------------------------------------------------------------------
# Fill and views
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement

write_stage fe
write_verilog -remove_cells $fill_cells $flow_dir/btr.v
puts "fe: [write_changes [cell_changes] $flow_dir/fe_changes.txt]"

set spare_list [open $flow_dir/fe_spares.txt w]
puts $spare_list "# Spare cells, written by flow/fe.tcl"
puts $spare_list [format "%-20s %-10s %-10s %s" master x_um y_um instance]
foreach spare $spares {
    lassign [inst_center $spare] x y
    puts $spare_list [format "%-20s %-10.2f %-10.2f %s" [[$spare getMaster] getName] $x $y [$spare getName]]
}
close $spare_list

# ----------------------------------------------------------------------------
# Figures on extracted parasitics
# ----------------------------------------------------------------------------
extract_corners fe
report_figures fe
