# ============================================================================
# scan_stitch.tcl : chains by location and the scan enable tree
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------
set clock_of {}
set by_clock {}
foreach {clock count} $scan_domains {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL"} {
            error "scan: register [get_full_name $cell] not found in the database"
        }
        if {[[$inst getMaster] getName] ni $scan_masters} {
            continue
        }
        if {[dict exists $clock_of [$inst getName]]} {
            error "scan: [plain_name [$inst getName]] is clocked by both [dict get $clock_of [$inst getName]] and $clock"
        }
        dict set clock_of [$inst getName] $clock
        lappend flops $inst
    }
    dict set by_clock $clock $flops
}

set total 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        incr total
        if {![dict exists $clock_of [$inst getName]]} {
            error "scan: [plain_name [$inst getName]] belongs to no scan clock"
        }
    }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Each clock's flops in serpentine order, cut into its chains of equal length
set chain_file [open $flow_dir/scan_chains.tsv w]
puts $chain_file "# Scan chains in shift order, written by flow/scan_stitch.tcl"
puts $chain_file "chain\tclock\tscan_in\tscan_out\tposition\tinstance"

set chain 0
set stitched 0
foreach {clock count} $scan_domains {
    set ordered [snake_order [dict get $by_clock $clock] inst_center]
    set size [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
        set members [lrange $ordered [expr {$part * $size / $count}] [expr {($part + 1) * $size / $count - 1}]]

        # A chain may not end on a synchronizer's first stage: the nearest
        # earlier flop that may end it is moved to the end.
        set end [expr {[llength $members] - 1}]
        set last $end
        while {$last >= 0 && [first_stage [lindex $members $last] $clock_of]} {
            incr last -1
        }
        if {$last < 0} {
            error "scan: chain $chain has no flop that may end it"
        }
        if {$last != $end} {
            set tail [lindex $members $last]
            set members [list {*}[lreplace $members $last $last] $tail]
        }

        set scan_in  "scan_in\[$chain\]"
        set scan_out "scan_out\[$chain\]"
        set previous [port_net $scan_in]
        set position 0
        foreach flop $members {
            [$flop findITerm SCD] connect $previous
            set previous [output_net $flop Q "scan_chain_${chain}_$position"]
            puts $chain_file "$chain\t$clock\t$scan_in\t$scan_out\t$position\t[plain_name [$flop getName]]"
            incr position
        }

        # The netlist ties scan_out low: the port leaves its tie for the
        # chain's last flop.
        set bterm [$block findBTerm $scan_out]
        set tie [$bterm getNet]
        if {$tie ne "NULL"} {
            $bterm disconnect
            remove_dead_tie $tie
        }
        $bterm connect $previous
        puts "scan: chain $chain on $clock, $position flops"
        incr stitched $position
        incr chain
    }
}
close $chain_file

if {$stitched != $total} {
    error "scan: $stitched of $total scan flops stitched"
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# Repairs leave a port under case analysis unbuffered, so scan_en gets its
# tree here: loads in groups of eight by location, a buffer at the middle of
# each group, level by level up to the port.
set buffer_master [[ord::get_db] findMaster $scan_buffer]
set root  [port_net scan_en]
set loads [input_pins $root]
set level 0
set added 0
while {[llength $loads] > $scan_fanout} {
    set next {}
    set ordered [snake_order $loads iterm_center]
    for {set first 0} {$first < [llength $ordered]} {incr first $scan_fanout} {
        set group  [lrange $ordered $first [expr {$first + $scan_fanout - 1}]]
        set name   "scan_en_tree_${level}_[expr {$first / $scan_fanout}]"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net    [odb::dbNet_create $block $name]
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
            lassign [iterm_center $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $group]
        $buffer setLocation [expr {int($sum_x / $count * $dbu)}] [expr {int($sum_y / $count * $dbu)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $root
        lappend next [$buffer findITerm A]
        incr added
    }
    set loads $next
    incr level
}
puts "scan: scan_en tree of $added buffers in $level levels"
