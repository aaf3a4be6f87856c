# ============================================================================
# scan.tcl : scan settings and netlist procedures
# ============================================================================

# Plain flop and its scan twin, pin names alike but for SCD and SCE
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbp_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbp_2
}
set scan_masters   {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set scan_domains   {core_clk 8 cfg_clk 1}
set scan_band      30.0
set scan_fanout    8
set scan_buffer    sg13g2_buf_4

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
proc plain_name {name} {
    string map {\\ {}} $name
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: port $name is missing from the netlist"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc input_pins {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc inst_center {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
         [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc iterm_center {iterm} {
    inst_center [$iterm getInst]
}

# Serpentine order in horizontal bands from the south edge: west to east in
# even bands, east to west in odd ones
proc snake_order {objects locate} {
    set keyed {}
    foreach object $objects {
        lassign [$locate $object] x y
        set band [expr {int(floor($y / $::scan_band))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $object]
    }
    set sorted [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    return [lmap entry $sorted {lindex $entry 2}]
}

# Driver of a net, looking back through buffers and inverters
proc net_source {net} {
    for {set depth 0} {$depth < 4} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return none
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
        if {$net eq "NULL"} {
            return none
        }
    }
    return none
}

# First stage of a synchronizer: data from a tie, a port or a register of
# another clock
proc first_stage {flop clock_of} {
    set net [[$flop findITerm D] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    set source [net_source $net]
    if {$source in {port none}} {
        return 1
    }
    if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
        return 1
    }
    set name [$source getName]
    expr {[dict exists $clock_of $name] && [dict get $clock_of $name] ne [dict get $clock_of [$flop getName]]}
}

proc remove_dead_tie {net} {
    if {[llength [$net getBTerms]] || [llength [input_pins $net]]} {
        return
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}
