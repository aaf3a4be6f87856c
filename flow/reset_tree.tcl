# ============================================================================
# reset_tree.tcl : buffered reset distribution of each domain
# ============================================================================

# In shift mode each reset port reaches every register of its domain through
# the synchronizer's bypass, within one core_clk period. The buffers that
# repair gives the reset net form chains of uneven depth, so the net is
# stripped of them and driven by a balanced tree instead: sinks in clusters
# of eight by recursive halving along the wider side, one buffer at each
# cluster's centre, level by level up to the bypass multiplexer.
set reset_fanout  8
set reset_masters {sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16}
set reset_domains {core u_core_rst_sync cfg u_cfg_rst_sync}

set reset_block [ord::get_db_block]
set reset_dbu   [$reset_block getDbUnitsPerMicron]

proc reset_is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc reset_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "reset tree: [$inst getName] has no output"
}

proc reset_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The bypass multiplexer is the one multiplexer that the synchronizer's
# second stage reaches through buffers; the scan chain also leaves there.
proc reset_bypass {prefix} {
    set flop NULL
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq "$prefix.sync\$_DFF_P_"} {
            set flop $inst
        }
    }
    if {$flop eq "NULL"} {
        error "reset tree: no synchronizer $prefix.sync"
    }
    set found {}
    set queue [list [[$flop findITerm Q] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[reset_is_buffer $inst]} {
                lappend queue [[reset_output $inst] getNet]
            } elseif {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
                lappend found $inst
            }
        }
    }
    if {[llength $found] != 1} {
        error "reset tree: $prefix.sync reaches [llength $found] multiplexers, one expected"
    }
    return [lindex $found 0]
}

# Every input pin below the net through buffers, which are removed
proc reset_sinks {net} {
    set sinks {}
    set buffers {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[reset_is_buffer $inst]} {
                lappend buffers $inst
                lappend queue [[reset_output $inst] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    foreach inst $buffers {
        set out_net [[reset_output $inst] getNet]
        odb::dbInst_destroy $inst
        if {$out_net ne $net && [llength [$out_net getITerms]] == 0} {
            odb::dbNet_destroy $out_net
        }
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    return [list $sinks [llength $buffers]]
}

proc reset_centroid {points} {
    set count [llength $points]
    list [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double($count))}] \
         [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count))}]
}

proc reset_place {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# Groups of at most reset_fanout points, halved along the wider side
proc reset_clusters {points} {
    if {[llength $points] <= $::reset_fanout} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    concat [reset_clusters [lrange $sorted 0 [expr {$half - 1}]]] [reset_clusters [lrange $sorted $half end]]
}

proc reset_build {domain root_net sinks} {
    set block [ord::get_db_block]
    set points [lmap iterm $sinks {list {*}[reset_centre [$iterm getInst]] $iterm}]
    set level 0
    set made 0
    while {[llength $points] > $::reset_fanout} {
        set master [[ord::get_db] findMaster [lindex $::reset_masters $level]]
        set next {}
        set index 0
        foreach cluster [reset_clusters $points] {
            lassign [reset_centroid $cluster] x y
            set name reset_tree_${domain}_${level}_$index
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            reset_place $buffer $x $y
            [$buffer findITerm X] connect $net
            foreach point $cluster {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $net
            }
            lappend next [list $x $y [$buffer findITerm A]]
            incr index
            incr made
        }
        puts "reset tree: $domain level $level, [llength $next] [$master getName] for [llength $points] loads"
        set points $next
        incr level
    }
    foreach point $points {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $root_net
    }
    return [list $made [reset_centroid $points]]
}

# A buffer of the given master takes over the loads of an output pin
proc reset_drive {name master_name driver x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set old_net [$driver getNet]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    reset_place $buffer $x $y
    $driver disconnect
    $driver connect $net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $old_net
    return $buffer
}

# Repeaters along the straight line from a point to a far pin, one each
# reset_repeat_um, the last one beside the pin
proc reset_repeat {net from_x from_y sink name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    lassign [reset_centre [$sink getInst]] to_x to_y
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set steps [expr {max(1, int(ceil(double($length) / ($::reset_repeat_um * $::reset_dbu))))}]
    $sink disconnect
    for {set step 1} {$step <= $steps} {incr step} {
        set part [expr {double($step) / $steps}]
        set buffer [odb::dbInst_create $block $master ${name}_$step]
        reset_place $buffer [expr {$from_x + $part * ($to_x - $from_x)}] [expr {$from_y + $part * ($to_y - $from_y)}]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_${step}_net]
        [$buffer findITerm X] connect $net
    }
    $sink connect $net
    return $steps
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The bypass moves to the centre of its tree's top level, with a strong
# root buffer beside it. The port keeps a buffer at its pin, which also
# feeds the synchronizer, and reaches the bypass over repeaters laid along
# the line from the pin.
set reset_repeat_um 350.0
set reset_ports {core core_rst_n cfg cfg_rst_n}
foreach {domain prefix} $reset_domains {
    set bypass   [reset_bypass $prefix]
    set root_net [[reset_output $bypass] getNet]
    lassign [reset_sinks $root_net] sinks removed
    lassign [reset_build $domain $root_net $sinks] made centre
    reset_place $bypass {*}$centre
    reset_drive reset_tree_${domain}_root sg13g2_buf_16 [reset_output $bypass] {*}$centre

    set port_net [[$reset_block findBTerm [dict get $reset_ports $domain]] getNet]
    lassign [reset_sinks $port_net] port_sinks port_removed
    set bypass_input NULL
    foreach iterm $port_sinks {
        if {[$iterm getInst] eq $bypass} {
            set bypass_input $iterm
        }
    }
    if {$bypass_input eq "NULL"} {
        error "reset tree: [dict get $reset_ports $domain] does not reach [$bypass getName]"
    }
    set pin_centre [reset_centre [lindex [[lindex [$port_net getBTerms] 0] getBPins] 0]]
    set port_buffer [odb::dbInst_create $reset_block [[ord::get_db] findMaster sg13g2_buf_8] reset_tree_${domain}_port_0]
    set input_net [odb::dbNet_create $reset_block reset_tree_${domain}_port_0_net]
    reset_place $port_buffer {*}$pin_centre
    [$port_buffer findITerm A] connect $port_net
    [$port_buffer findITerm X] connect $input_net
    foreach iterm $port_sinks {
        $iterm disconnect
        $iterm connect $input_net
    }
    set repeaters [reset_repeat $input_net {*}$pin_centre $bypass_input reset_tree_${domain}_port]
    puts "reset tree: $domain, [llength $sinks] loads of [$bypass getName], $removed repair buffers removed,\
        $made tree buffers; [dict get $reset_ports $domain] to the bypass over $repeaters repeaters,\
        $port_removed port buffers removed"
}
global_connect
