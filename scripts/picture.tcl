# ============================================================================
# picture.tcl : layout picture of a stage's DEF
# ============================================================================

source [file dirname [info script]]/../flow/setup.tcl

set def_file   $::env(PICTURE_DEF)
set image_file $::env(PICTURE_PNG)

foreach lef $lef_files {
    read_lef $lef
}
read_def $def_file

# Metal1 rails hidden, so that the cells show
foreach net {VDD VSS} {
    set supply [[ord::get_db_block] findNet $net]
    if {$supply eq "NULL"} {
        continue
    }
    foreach wire [$supply getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "Metal1"} {
                odb::dbSBox_destroy $box
            }
        }
    }
}

# A change map keeps only the cells whose names match PICTURE_KEEP, beside
# the macros, so that an ECO's cells show where they lie.
if {[info exists ::env(PICTURE_KEEP)] && $::env(PICTURE_KEEP) ne ""} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] && ![regexp $::env(PICTURE_KEEP) [string map {\\ {}} [$inst getName]]]} {
            odb::dbInst_destroy $inst
        }
    }
}

# A net map keeps the wires of the nets whose names match PICTURE_NETS
# alone, with the supply grid taken out, so that a change in metal shows.
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
    foreach net [[ord::get_db_block] getNets] {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        if {![regexp $::env(PICTURE_NETS) [string map {\\ {}} [$net getName]]] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
set options {}
if {[info exists ::env(PICTURE_KEEP)] && $::env(PICTURE_KEEP) ne ""
        && !([info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne "")} {
    set options {-display_option {Layers/* false}}
}
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
    set options {-display_option {Layers/TopMetal1 false} -display_option {Layers/TopVia1 false}}
}
save_image -width $width {*}$options $image_file

if {![file exists $image_file] || [file size $image_file] == 0} {
    error "picture: no image written to $image_file"
}
