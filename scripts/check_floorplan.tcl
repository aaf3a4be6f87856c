# ============================================================================
# check_floorplan.tcl : layout held to the floorplan and scan plan
# ============================================================================

source [file dirname [info script]]/../flow/setup.tcl

set def_file   $::env(CHECK_DEF)
set stage      $::env(CHECK_STAGE)
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : ""}]
set break_it   [expr {[info exists ::env(CHECK_BREAK)] && $::env(CHECK_BREAK)}]

foreach lef $lef_files {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set findings {}
set checked  {}

proc finding {text} {
    lappend ::findings $text
    puts "FAIL  $text"
}

proc passed {text} {
    lappend ::checked $text
    puts "ok    $text"
}

proc um {value} {
    expr {double($value) / $::dbu}
}

proc overlaps {box lx ly ux uy} {
    lassign $box bx1 by1 bx2 by2
    expr {$lx < $bx2 && $ux > $bx1 && $ly < $by2 && $uy > $by1}
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
# The released outline was set from 52 % at the floorplan. The speed grade
# keeps that outline with a netlist of its own, so it is held to the start
# utilization of its own floorplan and reported against the 52 %. The power
# derivative sheds area as its clock gates replace hold multiplexers, so it
# is reported against the 52 % and fails only above it.
set released_utilization 52.0
set start_utilization    {btr 52.0 btr_150 52.43 btr_lp 52.0}
set target_utilization   [dict get $start_utilization $flow_level]
set utilization_band     0.5

set placed_ceiling     62.0
set aspect_ratio       1.5
set aspect_band        0.05
set signal_top         Metal5
set supply_pin_layer   TopMetal1
set keepout_layers     {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set track_pitch        {0.48 0.42}
set chain_clocks       {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 core_clk 8 cfg_clk}
set scan_fanout        8

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# ----------------------------------------------------------------------------
# Faults for the check's own test
# ----------------------------------------------------------------------------
# A standard cell moved into the keep-out, a south-strip SRAM turned to R0,
# a channelizer pin moved to the east edge and a supply pin left open: each
# must be reported.
if {$break_it} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "NONE"} {
            $inst setLocation [expr {$core_ux - 20 * $site_width}] [expr {$core_uy - 10 * $row_height}]
            [$inst findITerm VDD] disconnect
            break
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp {buf\D*3} [$inst getName]]} {
            $inst setPlacementStatus PLACED
            $inst setOrient R0
            $inst setPlacementStatus FIRM
        }
    }
    set moved [$block findBTerm chn_valid]
    foreach bpin [$moved getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $moved]
    odb::dbBox_create $bpin [$tech findLayer Metal3] [expr {[$die xMax] - 500}] 600000 [$die xMax] 600300
    $bpin setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set aspect [expr {double($core_width) / $core_height}]
if {abs($aspect - $aspect_ratio) > $aspect_band} {
    finding [format "core aspect ratio %.3f, plan %.2f" $aspect $aspect_ratio]
} else {
    passed [format "core %.2f x %.2f um, aspect ratio %.3f" [um $core_width] [um $core_height] $aspect]
}

# Keep-out: a fifth of the core width by a quarter of its height at the
# north-east corner, within one site and one row
set keepout [list [expr {$core_ux - $core_width / 5}] [expr {$core_uy - $core_height / 4}] $core_ux $core_uy]
set blockage_box ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft]} {
        continue
    }
    if {abs([$box xMin] - [lindex $keepout 0]) <= $site_width && abs([$box yMin] - [lindex $keepout 1]) <= $row_height
        && [$box xMax] >= $core_ux && [$box yMax] >= $core_uy} {
        set blockage_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {$blockage_box eq ""} {
    finding "no hard placement blockage over the north-east keep-out"
    set blockage_box $keepout
} else {
    passed [format "keep-out %.2f x %.2f um under a placement blockage" \
        [um [expr {[lindex $blockage_box 2] - [lindex $blockage_box 0]}]] \
        [um [expr {[lindex $blockage_box 3] - [lindex $blockage_box 1]}]]]
}
set keepout $blockage_box
set keepout_area [expr {[um [expr {[lindex $keepout 2] - [lindex $keepout 0]}]] * [um [expr {[lindex $keepout 3] - [lindex $keepout 1]}]]}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um $core_width] * [um $core_height]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}]
set sign_off_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set level_note ""
if {$flow_level ne "btr" && $stage eq "floorplan"} {
    set level_note [format ", %+.2f points on the released %.1f %%, %s set at %.2f %%" \
        [expr {$utilization - $released_utilization}] $released_utilization $flow_level $target_utilization]
}
set utilization_miss [expr {$utilization - $target_utilization}]
if {$flow_level ne "btr_lp"} {
    set utilization_miss [expr {abs($utilization_miss)}]
}
if {$stage eq "floorplan" && $utilization_miss > $utilization_band} {
    if {$flow_level eq "btr"} {
        finding [format "utilization %.2f %% at the floorplan, plan %.1f %%" $utilization $target_utilization]
    } else {
        finding [format "utilization %.2f %% at the floorplan%s" $utilization $level_note]
    }
} elseif {$stage ne "floorplan" && $utilization > $placed_ceiling} {
    finding [format "utilization %.2f %% after %s, over %.1f %%" $utilization $stage $placed_ceiling]
} else {
    passed [format "utilization %.2f %% (plan), utilisation_pct %.2f %%%s" $utilization $sign_off_utilization $level_note]
}

# ----------------------------------------------------------------------------
# Keep-out contents
# ----------------------------------------------------------------------------
set intruders 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [$inst getBBox]
    if {[overlaps $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr intruders
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[overlaps $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr intruders
    }
}

set straps 0
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[overlaps $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                incr straps
            }
        }
    }
}

# Routed wires, point to point and through vias
proc wire_in_box {wire box} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last ""
    while {1} {
        set op [$decoder next]
        if {$op == 12} {
            return 0
        }
        if {$op in {0 1 2 3}} {
            set last ""
        } elseif {$op in {4 5}} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne ""} {
                lassign $last x1 y1
                lassign $point x2 y2
                if {[overlaps $box [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
                        [expr {max($x1, $x2) + 1}] [expr {max($y1, $y2) + 1}]]} {
                    return 1
                }
            }
            set last $point
        }
    }
}

set wires 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_in_box $wire $keepout]} {
        incr wires
    }
}

set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1]
        && [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
        lappend obstructed [[$box getTechLayer] getName]
    }
}
set open_layers [lmap layer $keepout_layers {expr {$layer in $obstructed ? [continue] : $layer}}]

if {$intruders || $straps || $wires} {
    finding "keep-out holds $intruders cells or rows, $straps supply shapes and $wires routed nets"
} else {
    passed "keep-out free of cells, rows, straps and wires"
}
if {[llength $open_layers]} {
    finding "keep-out lacks routing blockages on [join $open_layers {, }]"
} else {
    passed "keep-out blocked on [join $keepout_layers {, }]"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc macros_of {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name -> index]} {
            lappend found [list [expr {$index eq "" ? 0 : $index}] $inst]
        }
    }
    lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}
}

set buffers     [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist {buf\D*(\d+)}]
set plan        [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist {plan()}]
set unique_word [macros_of RM_IHPSG13_1P_256x16_c2_bm_bist {()}]
set coefficient [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist {()}]
set macros      [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]

if {[llength $buffers] != 6 || [llength $plan] != 1 || [llength $unique_word] != 1 || [llength $coefficient] != 1
    || [llength $macros] != 9} {
    finding "macros found: [llength $buffers] buffers, [llength $plan] time plan, [llength $unique_word] unique word,\
        [llength $coefficient] coefficient, [llength $macros] in all; 6, 1, 1, 1 and 9 planned"
} else {
    passed "nine SRAMs found by master and name"
}

proc macro_box {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set macro_faults {}
foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    lassign [macro_box $inst] lx ly ux uy
    if {$lx < $core_lx || $ly < $core_ly || $ux > $core_ux || $uy > $core_uy} {
        lappend macro_faults "$name outside the core"
    }
    if {($lx - $core_lx) % $site_width || ($ly - $core_ly) % $row_height} {
        lappend macro_faults "$name off the site and row grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macro_faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[overlaps $keepout $lx $ly $ux $uy]} {
        lappend macro_faults "$name in the keep-out"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps [macro_box $other] $lx $ly $ux $uy]} {
            lappend macro_faults "$name overlaps [string map {\\ {}} [$other getName]]"
        }
    }
}

proc expect_orient {inst allowed where} {
    if {[$inst getOrient] ni $allowed} {
        lappend ::macro_faults "[string map {\\ {}} [$inst getName]] is [$inst getOrient], $where wants [join $allowed { or }]"
    }
}

if {[llength $buffers] == 6 && [llength $plan] == 1 && [llength $coefficient] == 1 && [llength $unique_word] == 1} {
    set north [lrange $buffers 0 2]
    set south [list [lindex $plan 0] {*}[lrange $buffers 3 5]]
    set previous ""
    foreach inst $north {
        expect_orient $inst R0 "the north strip"
        lassign [macro_box $inst] lx ly ux uy
        if {$core_uy - $uy > $row_height || $ux > [lindex $keepout 0]} {
            lappend macro_faults "[string map {\\ {}} [$inst getName]] is not in the north strip west of the keep-out"
        }
        if {$previous ne "" && $lx < $previous} {
            lappend macro_faults "north strip out of order at [string map {\\ {}} [$inst getName]]"
        }
        set previous $ux
    }
    set previous ""
    foreach inst $south {
        expect_orient $inst MX "the south strip"
        lassign [macro_box $inst] lx ly ux uy
        if {$ly != $core_ly} {
            lappend macro_faults "[string map {\\ {}} [$inst getName]] is not on the south edge"
        }
        if {$previous ne "" && $lx < $previous} {
            lappend macro_faults "south strip out of order at [string map {\\ {}} [$inst getName]]"
        }
        set previous $ux
    }
    expect_orient [lindex $coefficient 0] R0 "the coefficient SRAM"
    lassign [macro_box [lindex $coefficient 0]] lx ly ux uy
    if {$uy > [lindex $keepout 1] || $core_ux - $ux >= $site_width} {
        lappend macro_faults "the coefficient SRAM is not in the east band under the keep-out"
    }
    expect_orient [lindex $unique_word 0] {R0 MX} "the unique-word SRAM"
    lassign [macro_box [lindex $unique_word 0]] lx ly ux uy
    set strip_top [lindex [macro_box [lindex $buffers 3]] 3]
    set strip_bottom [lindex [macro_box [lindex $buffers 0]] 1]
    if {$ly < $strip_top || $uy > $strip_bottom || $lx > $core_lx + $core_width / 3} {
        lappend macro_faults "the unique-word SRAM is not at the west end of the lane band"
    }
}
if {[llength $macro_faults]} {
    foreach fault $macro_faults {
        finding $fault
    }
} else {
    passed "SRAMs inside the core, on the grid, fixed, apart, in their strips and orientations"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set die_lx [$die xMin]
set die_ly [$die yMin]
set die_ux [$die xMax]
set die_uy [$die yMax]
set sides {
    core_clk west core_rst_n west chn_ west sfc_ west
    dmd_ east
    cfg_clk south cfg_rst_n south reg_ south scan_ south
}
if {[llength $buffers] == 6} {
    set gap [list [lindex [macro_box [lindex $buffers 3]] 2] [lindex [macro_box [lindex $buffers 4]] 0]]
} else {
    set gap [list $core_lx $core_ux]
}

set pin_faults {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin $bpins {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                    lappend pin_faults "supply pin $name on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    incr signal_pins
    set side ""
    foreach {prefix wanted} $sides {
        if {[string match $prefix* $name]} {
            set side $wanted
            break
        }
    }
    if {[llength $bpins] != 1} {
        lappend pin_faults "$name has [llength $bpins] pins"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $signal_top] getRoutingLevel]} {
        lappend pin_faults "$name on $layer, above $signal_top"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [expr {[$box xMin] <= $die_lx ? "west" : [$box xMax] >= $die_ux ? "east" :
                    [$box yMin] <= $die_ly ? "south" : [$box yMax] >= $die_uy ? "north" : "inside"}]
    if {$edge ne $side} {
        lappend pin_faults "$name on the $edge edge, planned $side"
    } elseif {$side eq "east" && $y >= [lindex $keepout 1]} {
        lappend pin_faults "$name not below the keep-out"
    } elseif {$side eq "south" && ($x < [lindex $gap 0] || $x > [lindex $gap 1])} {
        lappend pin_faults "$name outside the gap between the south-strip SRAMs"
    }
}
if {$signal_pins != 201} {
    lappend pin_faults "$signal_pins signal pins, 201 planned"
}
if {[llength $pin_faults]} {
    foreach fault [lrange $pin_faults 0 19] {
        finding $fault
    }
} else {
    passed "201 signal pins on their planned edges, supply pins on $supply_pin_layer"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
        }
    }
}
if {$open} {
    finding "$open supply pins of cells and macros unconnected"
} else {
    passed "every supply pin connected"
}

# ----------------------------------------------------------------------------
# Routing layers and tracks
# ----------------------------------------------------------------------------
set layer_faults {}
if {[lindex [split $signal_layers -] end] ne $signal_top || $route_top ne $signal_top} {
    lappend layer_faults "flow routes signals up to [lindex [split $signal_layers -] end] and $route_top, plan $signal_top"
}
set limits [file_text [file dirname [info script]]/../signoff/$flow_level.limits.toml]
if {![regexp {top_layer\s*=\s*"([^"]+)"} $limits -> limit_top] || $limit_top ne $signal_top} {
    lappend layer_faults "signoff limits do not give top_layer $signal_top"
}
if {[regexp -line {^[^#]*TopMetal2} [file_text [file dirname [info script]]/../flow/pdn.tcl]]} {
    lappend layer_faults "the grid script names TopMetal2"
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend layer_faults "[$net getName] has TopMetal2 shapes"
                break
            }
        }
    }
}
foreach grid [$block getTrackGrids] {
    set layer [[$grid getTechLayer] getName]
    if {![regexp {^Metal[1-5]$} $layer]} {
        continue
    }
    set x_pitch [um [lindex [$grid getGridPatternX 0] 2]]
    set y_pitch [um [lindex [$grid getGridPatternY 0] 2]]
    if {abs($x_pitch - [lindex $track_pitch 0]) > 1e-6 || abs($y_pitch - [lindex $track_pitch 1]) > 1e-6} {
        lappend layer_faults "$layer tracks at $x_pitch x $y_pitch um"
    }
}
if {[llength $layer_faults]} {
    foreach fault $layer_faults {
        finding $fault
    }
} else {
    passed "signals up to $signal_top, no TopMetal2, tracks at [join $track_pitch { x }] um"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc plain {name} {
    string map {\\ {}} $name
}

# Source of a net through buffers, delay cells, inverters and clock gates: a
# port name or instance/pin
proc source_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return open
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return open
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} $master]} {
            set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
        } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return "[plain [$inst getName]]/[[$driver getMTerm] getName]"
        }
    }
    return loop
}

proc first_stage {inst clock_of} {
    set source [source_of [[$inst findITerm D] getNet]]
    if {![regexp {^(.*)/[^/]+$} $source -> driver]} {
        return 1
    }
    set master [dict get $::master_of $driver]
    if {[string match sg13g2_tie* $master]} {
        return 1
    }
    expr {[dict exists $clock_of $driver] && [dict get $clock_of $driver] ne [dict get $clock_of [plain [$inst getName]]]}
}

set scan_flops {}
set clock_of {}
set master_of {}
foreach inst [$block getInsts] {
    dict set master_of [plain [$inst getName]] [[$inst getMaster] getName]
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} {
        dict set scan_flops [plain [$inst getName]] $inst
        dict set clock_of [plain [$inst getName]] [source_of [[$inst findITerm CLK] getNet]]
    }
}
set plain_flops [lmap inst [$block getInsts] \
    {expr {[regexp {^sg13g2_dfrbpq?_} [[$inst getMaster] getName]] ? $inst : [continue]}}]
set chain_faults {}
if {[llength $plain_flops]} {
    lappend chain_faults "[llength $plain_flops] flops without scan"
}

if {$stage eq "floorplan"} {
    if {[dict size $scan_flops] == 0} {
        lappend chain_faults "no scan flops after the swap"
    }
} elseif {$chain_file eq "" || ![file exists $chain_file]} {
    lappend chain_faults "chain file missing: $chain_file"
} else {
    set chains {}
    foreach line [lrange [split [string trim [file_text $chain_file]] \n] 2 end] {
        lassign [split $line \t] chain clock scan_in scan_out position instance
        dict lappend chains $chain $instance
        dict set chain_clock $chain $clock
    }
    set seen {}
    foreach {chain clock} $chain_clocks {
        if {![dict exists $chains $chain]} {
            lappend chain_faults "chain $chain missing"
            continue
        }
        if {[dict get $chain_clock $chain] ne $clock} {
            lappend chain_faults "chain $chain listed on [dict get $chain_clock $chain], planned $clock"
        }
        set members [dict get $chains $chain]
        set previous "scan_in\[$chain\]"
        foreach name $members {
            if {![dict exists $scan_flops $name]} {
                lappend chain_faults "chain $chain names $name, no scan flop"
                continue
            }
            if {[dict exists $seen $name]} {
                lappend chain_faults "$name in two chains"
            }
            dict set seen $name 1
            set inst [dict get $scan_flops $name]
            set source [source_of [[$inst findITerm SCD] getNet]]
            if {$source ne $previous} {
                lappend chain_faults "chain $chain: $name/SCD comes from $source, not $previous"
            }
            if {[dict get $clock_of $name] ne $clock} {
                lappend chain_faults "chain $chain: $name clocked from [dict get $clock_of $name]"
            }
            set previous "$name/Q"
        }
        set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set source [source_of $out_net]
        if {$source ne $previous} {
            lappend chain_faults "scan_out\[$chain\] comes from $source, not $previous"
        }
        set last [dict get $scan_flops [lindex $members end]]
        if {[first_stage $last $clock_of]} {
            lappend chain_faults "chain $chain ends on a synchronizer's first stage [lindex $members end]"
        }
    }
    if {[dict size $seen] != [dict size $scan_flops]} {
        lappend chain_faults "[dict size $seen] of [dict size $scan_flops] scan flops in chains"
    }

    # Scan enable: every flop and clock gate fed from the port through a
    # buffer tree of at most eight loads a net
    set enable_faults 0
    set widest 0
    foreach inst [$block getInsts] {
        set pin [$inst findITerm SCE]
        if {$pin eq "NULL"} {
            continue
        }
        if {[source_of [$pin getNet]] ne "scan_en"} {
            incr enable_faults
        }
    }
    set tree [list [[$block findBTerm scan_en] getNet]]
    while {[llength $tree]} {
        set net [lindex $tree 0]
        set tree [lrange $tree 1 end]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set widest [expr {max($widest, [llength $loads])}]
        foreach iterm $loads {
            if {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} [[[$iterm getInst] getMaster] getName]]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend tree [$out getNet]
                    }
                }
            }
        }
    }
    if {$enable_faults} {
        lappend chain_faults "$enable_faults scan enable pins not fed from scan_en"
    }
    if {$widest > $scan_fanout} {
        lappend chain_faults "a scan_en tree net drives $widest loads, over $scan_fanout"
    }
}
if {[llength $chain_faults]} {
    foreach fault [lrange $chain_faults 0 19] {
        finding $fault
    }
} elseif {$stage eq "floorplan"} {
    passed "[dict size $scan_flops] scan flops, no plain flop"
} else {
    passed "9 chains hold all [dict size $scan_flops] scan flops, one clock each, scan_en tree of fanout $widest"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $checked] < 10 && ![llength $findings]} {
    error "check_floorplan: only [llength $checked] checks ran"
}
if {[llength $findings]} {
    puts "check_floorplan: [llength $findings] findings in $def_file"
    exit 1
}
puts "check_floorplan: [llength $checked] checks passed on $def_file"
