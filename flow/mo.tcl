# ============================================================================
# mo.tcl : metal-only ECO of the btr_fe database
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl

# The updated kit's wire values hold in every step, since the stage reads
# them through kit_dir.
set kit_dir     $::env(MO_KIT)
set patch_file  $::env(MO_PATCH)

read_stage start

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set max_fanout       8
set layer_adjustment 0.25
set tie_low          sg13g2_tielo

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

# ----------------------------------------------------------------------------
# State of btr_fe
# ----------------------------------------------------------------------------
# Every cell counts here, fill and decap included, since the base layers
# must stay as they are.
proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $state
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

proc net_state {} {
    set state [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set state [$net getName] [net_pins $net]
        }
    }
    return $state
}

set base_cells [cell_state]
set base_nets  [net_state]

# ----------------------------------------------------------------------------
# Paths before the change
# ----------------------------------------------------------------------------
# The endpoints that the change reaches: the BURSTS count and bit 0 of the
# read register, each timed at setup (slow) and hold (fast).
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet [db_name $name]]
    if {$net eq "NULL"} {
        error "mo: net $name is not in the database"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "mo: instance $name is not in the database"
    }
    return $inst
}

proc change_endpoints {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [plain_name [$inst getName]]
        if {[regexp {^u_regs\.bursts\[\d+\]\$} $name] || [string match {u_regs.core_rdata\[0\]$*} $name]} {
            lappend pins [get_pins [$inst getName]/D]
        }
    }
    if {[llength $pins] != 17} {
        error "mo: [llength $pins] endpoints of the change found, 17 expected (16 BURSTS bits and read bit 0)"
    }
    return $pins
}

proc endpoint_slacks {label file} {
    set lines {}
    set endpoints [change_endpoints]
    foreach {path_delay corner kind} {max slow setup min fast hold} {
        report_checks -to $endpoints -path_delay $path_delay -corner $corner -format end \
            -group_path_count 100 -endpoint_path_count 1 -digits 3 > $file.$kind
        set group ""
        set seen [dict create]
        foreach line [split [file_text $file.$kind] \n] {
            if {[regexp {group (.+)$} $line -> group]} {
                continue
            }
            if {[regexp {^(\S+)/D\s.*\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> endpoint slack]} {
                dict set seen $endpoint 1
                lappend lines [format "%-8s %-6s %-6s %-40s %8.3f  %s" $label $kind $corner [plain_name $endpoint] \
                    $slack [string map {" " _} $group]]
            }
        }
        if {[dict size $seen] != [llength $endpoints]} {
            error "mo: [dict size $seen] of [llength $endpoints] endpoints timed in $file.$kind"
        }
    }
    return $lines
}

proc worst_func_path {label file} {
    report_checks -path_delay max -corner slow -group_path_count 1 -digits 3 > $file
    if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} [file_text $file] -> slack]} {
        error "mo: no worst path in $file"
    }
    regexp -line {^Startpoint: (\S+)} [file_text $file] -> start
    regexp -line {^Endpoint: (\S+)} [file_text $file] -> end
    format "%-8s %-6s %-6s %-40s %8.3f  from %s" $label setup slow "worst: [plain_name $end]" $slack [plain_name $start]
}

# Nets of btr_fe that a spare input joins, whose other paths see the load
proc joined_nets {} {
    set names {}
    foreach line [split [file_text $::patch_file] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "pin" && [lindex $fields 4] eq "old"} {
            lappend names [lindex $fields 5]
        }
    }
    lsort -unique $names
}

proc net_slacks {label} {
    set lines {}
    foreach name [joined_nets] {
        set net [get_nets [db_name $name]]
        foreach {path_delay corner kind} {max slow setup min fast hold} {
            set file [report_file mo_net_${kind}.rpt]
            report_checks -through $net -path_delay $path_delay -corner $corner -digits 3 > $file
            set text [file_text $file]
            if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
                regexp -line {^Endpoint: (\S+)} $text -> end
                lappend lines [format "%-8s %-6s %-6s %-40s %8.3f  to %s" $label $kind $corner "net $name" $slack [plain_name $end]]
            } elseif {$kind eq "hold" && [string match "*No paths found*" $text]} {
                lappend lines [format "%-8s %-6s %-6s %-40s %8s" $label $kind $corner "net $name" "no path"]
            } else {
                error "mo: no $kind path through net $name, see $file"
            }
        }
    }
    return $lines
}

extract_corners start
set path_lines [endpoint_slacks before [report_file mo_paths_before]]
lappend path_lines {*}[net_slacks before]
lappend path_lines [worst_func_path before [report_file mo_worst_before.rpt]]

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer $layer_adjustment
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Free spare cells
# ----------------------------------------------------------------------------
# A spare is free while every input sits on a tie-low net and its output is
# open. Its cluster is the number in its name.
proc tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::tie_low} {
            return 1
        }
    }
    return 0
}

set free_spares [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^spare_(\d+)_\d+$} $name -> cluster] || $master eq $tie_low} {
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set free 0
        }
        if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![tie_net [$iterm getNet]])} {
            set free 0
        }
    }
    if {$free} {
        dict lappend free_spares $master $inst
    }
}
puts "mo: [tcl::mathop::+ 0 {*}[lmap {master insts} $free_spares {llength $insts}]] free spare cells"

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
set terms [dict create]
set gates [dict create]
set loads [dict create]
foreach line [split [file_text $patch_file] \n] {
    if {$line eq "" || [string match #* $line]} {
        continue
    }
    set fields [split $line \t]
    switch [lindex $fields 0] {
        term {
            lassign $fields kind module term_kind term target
            dict set terms $module [list $term_kind $term $target]
        }
        gate {
            lassign $fields kind module gate master
            dict set gates $module/$gate master $master
            dict set gates $module/$gate pins {}
        }
        pin {
            lassign $fields kind module gate pin net_kind net_name
            dict with gates $module/$gate {
                lappend pins [list $pin $net_kind $net_name]
            }
        }
        load {
            lassign $fields kind module instance pin
            dict lappend loads $module [list $instance $pin]
        }
        default {
            error "mo: unknown line in $patch_file: $line"
        }
    }
}
if {![dict size $terms] || ![dict size $gates]} {
    error "mo: $patch_file holds no term or no gate"
}

# Each gate's nets, as the points their other pins sit at: the cells on a
# btr_fe net it joins, the loads or register its term takes over, and the
# spares chosen so far for the other gates on a new net.
proc gate_nets {key choice} {
    set nets {}
    set module [lindex [split $key /] 0]
    lassign [dict get $::terms $module] term_kind term target
    foreach entry [dict get $::gates $key pins] {
        lassign $entry pin net_kind net_name
        set points {}
        switch $net_kind {
            old {
                foreach iterm [[find_net $net_name] getITerms] {
                    lappend points [iterm_center $iterm]
                }
            }
            term {
                if {$term_kind eq "join"} {
                    lappend points [inst_center [find_inst $target]]
                } else {
                    foreach load [dict get $::loads $module] {
                        lappend points [inst_center [find_inst [lindex $load 0]]]
                    }
                }
            }
            low {
                continue
            }
        }
        if {$net_kind in {new term}} {
            dict for {other spare} $choice {
                if {$other eq $key} {
                    continue
                }
                foreach other_entry [dict get $::gates $other pins] {
                    if {[lindex $other_entry 2] eq $net_name} {
                        lappend points [inst_center $spare]
                    }
                }
            }
        }
        lappend nets $points
    }
    return $nets
}

# Half-perimeter of every net of the gate with the gate at x, y
proc wire_length {nets x y} {
    set total 0.0
    foreach points $nets {
        set x0 $x
        set x1 $x
        set y0 $y
        set y1 $y
        foreach point $points {
            lassign $point px py
            set x0 [expr {min($x0, $px)}]
            set x1 [expr {max($x1, $px)}]
            set y0 [expr {min($y0, $py)}]
            set y1 [expr {max($y1, $py)}]
        }
        set total [expr {$total + ($x1 - $x0) + ($y1 - $y0)}]
    }
    return $total
}

proc shortest_free {master nets taken} {
    if {![dict exists $::free_spares $master]} {
        error "mo: no free spare $master"
    }
    set best ""
    set best_length 1e12
    foreach spare [dict get $::free_spares $master] {
        if {$spare in $taken} {
            continue
        }
        set length [wire_length $nets {*}[inst_center $spare]]
        if {$length < $best_length} {
            set best $spare
            set best_length $length
        }
    }
    if {$best eq ""} {
        error "mo: every spare $master is taken"
    }
    return $best
}

# Each gate takes the free spare of its kind that gives its nets the
# shortest wire, in passes until no choice changes, so that gates chained
# through new nets settle beside each other.
set choice [dict create]
for {set pass 0} {$pass < 10} {incr pass} {
    set changed 0
    foreach key [dict keys $gates] {
        set taken [lmap {other spare} $choice {expr {$other eq $key ? [continue] : $spare}}]
        set spare [shortest_free [dict get $gates $key master] [gate_nets $key $choice] $taken]
        if {![dict exists $choice $key] || [dict get $choice $key] ne $spare} {
            dict set choice $key $spare
            set changed 1
        }
    }
    if {!$changed} {
        break
    }
}
if {$changed} {
    error "mo: the choice of spares did not settle in $pass passes"
}
puts "mo: spares chosen in [expr {$pass + 1}] passes"

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
proc net_for {net_kind net_name} {
    set block [ord::get_db_block]
    switch $net_kind {
        old  { return [find_net $net_name] }
        new  -
        term {
            set net [$block findNet [db_name $net_name]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [db_name $net_name]]
            }
            return $net
        }
    }
    error "mo: net kind $net_kind"
}

set fanout_before [dict create]
proc note_fanout {net} {
    if {![dict exists $::fanout_before [$net getName]]} {
        dict set ::fanout_before [$net getName] [llength [input_pins $net]]
    }
}

# Spares are kept by dont_touch, which is lifted for the connection only.
dict for {key spare} $choice {
    $spare setDoNotTouch 0
    foreach entry [dict get $gates $key pins] {
        lassign $entry pin net_kind net_name
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} {
            error "mo: [$spare getName] has no pin $pin"
        }
        if {$net_kind eq "low"} {
            continue
        }
        set net [net_for $net_kind $net_name]
        note_fanout $net
        if {[$iterm isInputSignal]} {
            note_fanout [$iterm getNet]
            $iterm disconnect
        }
        $iterm connect $net
    }
    $spare setDoNotTouch 1
}

# A replaced term takes the loads of its btr_fe net; a joined term drives
# the register's input, which its gates read as the released input.
dict for {module entry} $terms {
    lassign $entry term_kind term target
    set term_net [find_net $term]
    if {$term_kind eq "replace"} {
        set old_net [find_net $target]
        note_fanout $old_net
        foreach load [dict get $loads $module] {
            lassign $load instance pin
            set iterm [[find_inst $instance] findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] ne $old_net} {
                error "mo: $instance/$pin is not a load of $target"
            }
            $iterm disconnect
            $iterm connect $term_net
        }
    } else {
        set data [[find_inst $target] findITerm D]
        note_fanout [$data getNet]
        $data disconnect
        $data connect $term_net
    }
}

# Every net that a spare input joined stays within the fanout limit.
set over {}
dict for {name count} $fanout_before {
    set net [$block findNet $name]
    set after [llength [input_pins $net]]
    if {$after > $max_fanout} {
        lappend over "$name ($count to $after)"
    }
}
if {[llength $over]} {
    error "mo: nets over the fanout limit of $max_fanout: [join $over {, }]"
}

# ----------------------------------------------------------------------------
# Cells unchanged
# ----------------------------------------------------------------------------
proc cell_changes {} {
    set changes {}
    set now [cell_state]
    dict for {name state} $::base_cells {
        if {![dict exists $now $name]} {
            lappend changes "removed $name"
        } elseif {[lrange [dict get $now $name] 0 3] ne [lrange $state 0 3]} {
            lappend changes "changed $name: $state -> [dict get $now $name]"
        }
    }
    dict for {name state} $now {
        if {![dict exists $::base_cells $name]} {
            lappend changes "added $name"
        }
    }
    return $changes
}

set changes [cell_changes]
if {[llength $changes]} {
    error "mo: [llength $changes] cells changed, first [lindex $changes 0]"
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
# Only nets whose pins changed lose their wires. Antenna faults are not
# repaired by diodes, so a fault stops the stage.
set changed_nets {}
set now_nets [net_state]
dict for {name pins} $now_nets {
    if {![dict exists $base_nets $name] || [dict get $base_nets $name] ne $pins} {
        lappend changed_nets $name
    }
}
dict for {name pins} $base_nets {
    if {![dict exists $now_nets $name]} {
        error "mo: net $name of btr_fe is gone"
    }
}
foreach name $changed_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "mo: wires of [llength $changed_nets] nets removed"

file delete [report_file mo_congestion.rpt]
global_route -end_incremental -congestion_report_file [report_file mo_congestion.rpt]
if {[file exists [report_file mo_congestion.rpt]] && [file size [report_file mo_congestion.rpt]] > 0} {
    error "mo: global route left overflow, see [report_file mo_congestion.rpt]"
}

detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
    -output_drc [report_file mo_drc.rpt] -verbose 1
if {[file size [report_file mo_drc.rpt]] > 0} {
    error "mo: detailed route left violations, see [report_file mo_drc.rpt]"
}
check_antennas -report_file [report_file mo_antennas.rpt]
if {[file size [report_file mo_antennas.rpt]] > 0} {
    error "mo: antenna violations on the changed nets, see [report_file mo_antennas.rpt]"
}

set changes [cell_changes]
if {[llength $changes]} {
    error "mo: routing changed [llength $changes] cells, first [lindex $changes 0]"
}
set unrouted [lmap name $changed_nets {
    set net [$block findNet $name]
    expr {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1 ? $name : [continue]}
}]
if {[llength $unrouted]} {
    error "mo: [llength $unrouted] changed nets without wires, first [lindex $unrouted 0]"
}

# ----------------------------------------------------------------------------
# Database and views
# ----------------------------------------------------------------------------
write_stage mo
write_verilog -remove_cells $fill_cells $flow_dir/btr.v

# Spares used, with the nets they joined
set used [open $flow_dir/mo_spares_used.txt w]
puts $used "# Spare cells used by the metal-only change, written by flow/mo.tcl"
puts $used [format "%-16s %-8s %-9s %-9s %-14s %-18s %-4s %-28s %s" \
    master cluster x_um y_um instance gate pin net "fanout before -> after"]
dict for {key spare} $choice {
    regexp {^spare_(\d+)_} [$spare getName] -> cluster
    lassign [inst_center $spare] x y
    foreach entry [dict get $gates $key pins] {
        lassign $entry pin net_kind net_name
        set iterm [$spare findITerm $pin]
        set net [$iterm getNet]
        set net_name [plain_name [$net getName]]
        set before [expr {[dict exists $fanout_before [$net getName]] ? [dict get $fanout_before [$net getName]] : 0}]
        puts $used [format "%-16s %-8s %-9.2f %-9.2f %-14s %-18s %-4s %-28s %d -> %d" \
            [[$spare getMaster] getName] $cluster $x $y [$spare getName] $key $pin $net_name \
            $before [llength [input_pins $net]]]
    }
}
close $used

# Spares left by cluster and kind
set left [dict create]
set used_names [lmap {key spare} $choice {$spare getName}]
dict for {master insts} $free_spares {
    foreach inst $insts {
        if {[$inst getName] in $used_names} {
            continue
        }
        regexp {^spare_(\d+)_} [$inst getName] -> cluster
        dict incr left [format "%03d %s" $cluster $master]
    }
}
set spare_list [open $flow_dir/mo_spares_left.txt w]
puts $spare_list "# Free spare cells after the metal-only change by cluster and kind, written by flow/mo.tcl"
puts $spare_list [format "%-8s %-16s %s" cluster master free]
foreach key [lsort [dict keys $left]] {
    lassign $key cluster master
    puts $spare_list [format "%-8d %-16s %d" [scan $cluster %d] $master [dict get $left $key]]
}
close $spare_list

# Nets changed, with the pins they gained and lost
set net_list [open $flow_dir/mo_nets.txt w]
puts $net_list "# Nets changed by the metal-only change and rerouted, written by flow/mo.tcl"
foreach name [lsort $changed_nets] {
    set before [expr {[dict exists $base_nets $name] ? [dict get $base_nets $name] : {}}]
    set after [dict get $now_nets $name]
    set gained [lmap pin $after {expr {$pin in $before ? [continue] : $pin}}]
    set lost [lmap pin $before {expr {$pin in $after ? [continue] : $pin}}]
    puts $net_list "[plain_name $name]\t+ [join [lmap pin $gained {plain_name $pin}] { }]\t- [join [lmap pin $lost {plain_name $pin}] { }]"
}
close $net_list
puts "mo: [dict size $choice] spare cells used, [llength $changed_nets] nets changed and rerouted, no cell added, removed, resized or moved"

# ----------------------------------------------------------------------------
# Paths after the change
# ----------------------------------------------------------------------------
extract_corners mo
lappend path_lines {*}[endpoint_slacks after [report_file mo_paths_after]]
lappend path_lines {*}[net_slacks after]
lappend path_lines [worst_func_path after [report_file mo_worst_after.rpt]]
dict for {key spare} $choice {
    set output [lindex [lmap iterm [$spare getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set pin [get_pins [$spare getName]/[[$output getMTerm] getName]]
    foreach {path_delay corner kind} {max slow setup min fast hold} {
        set through_file [report_file mo_through_[$spare getName]_$kind.rpt]
        report_checks -through $pin -path_delay $path_delay -corner $corner -digits 3 > $through_file
        set text [file_text $through_file]
        if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
            lappend path_lines [format "%-8s %-6s %-6s %-40s %8.3f" after $kind $corner "through [$spare getName] ($key)" $slack]
        } elseif {$kind eq "hold" && [string match "*No paths found*" $text]} {
            # Paths that start in the cfg_clk domain have no hold check.
            lappend path_lines [format "%-8s %-6s %-6s %-40s %8s" after $kind $corner "through [$spare getName] ($key)" "no path"]
        } else {
            error "mo: no $kind path through [$spare getName], see $through_file"
        }
    }
}
set paths [open $flow_dir/mo_paths.txt w]
puts $paths "# Slack of the paths through the metal-only change, flow extraction, written by flow/mo.tcl"
puts $paths [format "%-8s %-6s %-6s %-40s %8s" stage check corner endpoint slack_ns]
puts $paths [join $path_lines \n]
close $paths
report_figures mo
