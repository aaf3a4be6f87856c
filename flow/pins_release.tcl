# ============================================================================
# pins_release.tcl : signal pins at the released abstract's places
# ============================================================================

# Every level is a drop-in for the chip, so every signal pin takes the
# shape and layer that the released abstract gives it, and none is placed
# anew. Supply pins come from the grid, which is the released one.
set release_lef  [file normalize [file dirname [info script]]/../views/btr/btr.lef]
set release_block [ord::get_db_block]
set release_dbu   [$release_block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Released pin shapes
# ----------------------------------------------------------------------------
set release_shapes [dict create]
set release_pin ""
set release_layer ""
foreach line [split [file_text $release_lef] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN {
            set release_pin [lindex $words 1]
        }
        LAYER {
            set release_layer [lindex $words 1]
        }
        RECT {
            if {$release_pin ne ""} {
                dict lappend release_shapes $release_pin [list $release_layer {*}[lrange $words 1 4]]
            }
        }
        END {
            if {[lindex $words 1] eq $release_pin} {
                set release_pin ""
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set release_placed 0
foreach bterm [$release_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {![dict exists $release_shapes $name]} {
        error "pins: port $name has no pin in $release_lef"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape [dict get $release_shapes $name] {
        lassign $shape layer_name lx ly ux uy
        set layer [[ord::get_db_tech] findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "pins: layer $layer_name of $name is not in the technology"
        }
        odb::dbBox_create $bpin $layer {*}[lmap value [list $lx $ly $ux $uy] {
            expr {int(round($value * $release_dbu))}
        }]
    }
    $bpin setPlacementStatus PLACED
    incr release_placed
}
set release_count [llength [lmap pin [dict keys $release_shapes] {
    expr {$pin in {VDD VSS} ? [continue] : $pin}
}]]
if {$release_placed != $release_count} {
    error "pins: $release_placed ports placed, the released abstract has $release_count signal pins"
}
puts "pins: $release_placed signal pins at their places in $release_lef"
