# ============================================================================
# floorplan.tcl : outline, macros, keep-out, pins and scan flops
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl

read_views
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints
apply_dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Plan figures
# ----------------------------------------------------------------------------
set target_utilization  0.52
set aspect_ratio        1.5
set keepout_width_part  0.2
set keepout_height_part 0.25
set macro_channel       40.0
set margin_sites        21
set margin_rows         3

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

proc um {value} {
    expr {double($value) / $::dbu}
}

proc snap {value step} {
    expr {int(round(double($value) / $step)) * $step}
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Utilization is the scan netlist's cell area plus the macro area over the
# core less the keep-out, so each flop counts at its scan twin's size.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Once frozen by freeze-outline, the outline, keep-out and SRAM places are
# read as numbers, so that later runs and the kit-update ECO keep them.
set outline_file [file dirname [info script]]/outline.tcl
set frozen [file exists $outline_file]
if {$frozen} {
    source $outline_file
    puts "floorplan: outline, keep-out and SRAM places from $outline_file"
}

proc dbu_box {box} {
    lmap value $box {expr {int(round($value * $::dbu))}}
}

if {$frozen} {
    lassign [dbu_box $frozen_die]  die_lx die_ly die_ux die_uy
    lassign [dbu_box $frozen_core] core_lx core_ly core_ux core_uy
    set core_width  [expr {$core_ux - $core_lx}]
    set core_height [expr {$core_uy - $core_ly}]
} else {
    set keepout_part [expr {$keepout_width_part * $keepout_height_part}]
    set core_target  [expr {($cell_area + $macro_area) / $target_utilization / (1.0 - $keepout_part)}]
    set core_height  [expr {int(ceil(sqrt($core_target / $aspect_ratio) * $dbu / $row_height)) * $row_height}]
    set core_width   [expr {int(ceil($core_target / [um $core_height] * $dbu / $site_width)) * $site_width}]

    set core_lx [expr {$margin_sites * $site_width}]
    set core_ly [expr {$margin_rows * $row_height}]
    set core_ux [expr {$core_lx + $core_width}]
    set core_uy [expr {$core_ly + $core_height}]
    set die_lx  0
    set die_ly  0
    set die_ux  [expr {$core_ux + $core_lx}]
    set die_uy  [expr {$core_uy + $core_ly}]
}

initialize_floorplan -site $site_name \
    -die_area  [list [um $die_lx] [um $die_ly] [um $die_ux] [um $die_uy]] \
    -core_area [list [um $core_lx] [um $core_ly] [um $core_ux] [um $core_uy]]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# One grid of 0.48 um across and 0.42 um up on every signal layer, which is
# the cells' own grid: routing then needs no off-track access.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# A fifth of the core width by a quarter of its height at the north-east
# corner. Routing blockages reach to the die edge, so nothing passes round
# the corner either.
if {$frozen} {
    set keepout [dbu_box $frozen_keepout]
} else {
    set keepout_width  [snap [expr {$core_width * $keepout_width_part}] $site_width]
    set keepout_height [snap [expr {$core_height * $keepout_height_part}] $row_height]
    set keepout [list [expr {$core_ux - $keepout_width}] [expr {$core_uy - $keepout_height}] $core_ux $core_uy]
}
lassign $keepout keepout_lx keepout_ly keepout_ux keepout_uy
set keepout_width  [expr {$keepout_ux - $keepout_lx}]
set keepout_height [expr {$keepout_uy - $keepout_ly}]

create_blockage -region [lmap value $keepout {um $value}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        $keepout_lx $keepout_ly $die_ux $die_uy
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Lower-left corner on the site and row grid of the core
proc place_block {inst x y orient} {
    set x [expr {$::core_lx + int(floor(double($x - $::core_lx) / $::site_width)) * $::site_width}]
    set y [expr {$::core_ly + int(floor(double($y - $::core_ly) / $::row_height)) * $::row_height}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

set roles       [sram_roles]
set buffers     [lmap index {0 1 2 3 4 5} {dict get $roles buffer$index}]
set plan        [dict get $roles plan]
set unique_word [dict get $roles unique_word]
set coefficient [dict get $roles coefficient]

set buffer_master [[lindex $buffers 0] getMaster]
set buffer_width  [$buffer_master getWidth]
set buffer_height [$buffer_master getHeight]
set channel       [expr {int($macro_channel * $dbu)}]
set halo          [expr {int($macro_halo * $dbu)}]
set band_ly       [expr {$core_ly + $buffer_height}]
set band_uy       [expr {$core_uy - $buffer_height}]

if {$frozen} {
    if {[lsort [dict keys $frozen_macros]] ne [lsort [dict keys $roles]]} {
        error "floorplan: $outline_file places [lsort [dict keys $frozen_macros]], the netlist has [lsort [dict keys $roles]]"
    }
    dict for {role place} $frozen_macros {
        lassign $place x y orient
        place_block [dict get $roles $role] [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}] $orient
    }
} else {
    # North strip, west of the keep-out, pins facing south
    set north_y [expr {$core_uy - $buffer_height}]
    place_block [lindex $buffers 0] $core_lx $north_y R0
    place_block [lindex $buffers 1] [expr {$core_lx + $buffer_width + $channel}] $north_y R0
    place_block [lindex $buffers 2] [expr {$core_lx + 2 * ($buffer_width + $channel)}] $north_y R0

    # South strip, pins facing north, with the port gap between buffers 3 and 4
    place_block $plan $core_lx $core_ly MX
    place_block [lindex $buffers 3] [expr {$core_lx + $buffer_width + $channel}] $core_ly MX
    place_block [lindex $buffers 5] [expr {$core_ux - $buffer_width}] $core_ly MX
    place_block [lindex $buffers 4] [expr {$core_ux - 2 * $buffer_width - $channel}] $core_ly MX

    # Coefficients in the east band right under the keep-out, pins facing
    # the resampler below
    set coefficient_master [$coefficient getMaster]
    place_block $coefficient [expr {$core_ux - [$coefficient_master getWidth]}] \
        [expr {$keepout_ly - [$coefficient_master getHeight]}] R0

    # Unique words at the west end of the lane array, east of ingest, pins
    # facing south to the first lane group
    set unique_master [$unique_word getMaster]
    set ingest_width [expr {int(300.0 * $dbu)}]
    place_block $unique_word [expr {$core_lx + $ingest_width}] \
        [expr {($band_ly + $band_uy - [$unique_master getHeight]) / 2}] R0
}

# Rows give way to macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The coefficient SRAM reaches west of the keep-out, which leaves a pocket
# between it, buffer 2 and the keep-out. Logic stranded there wrapped its
# nets round the macro's west end and left a vertical gcell over capacity,
# so the pocket takes no cells.
set coefficient_box [$coefficient getBBox]
set buffer2_box     [[lindex $buffers 2] getBBox]
set pocket [list [expr {[$buffer2_box xMax] + $halo}] [$coefficient_box yMax] $keepout_lx $core_uy]
create_blockage -region [lmap value $pocket {um $value}]

# Rows under the keep-out are cut back to its west edge, so that no rail or
# cell site is left inside it.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_ly || [$box xMax] <= $keepout_lx} {
        continue
    }
    set name   [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites  [expr {($keepout_lx - [lindex $origin 0]) / $site_width}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source [file dirname [info script]]/pins_release.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source [file dirname [info script]]/scan_swap.tcl

# ----------------------------------------------------------------------------
# SRAM output registers
# ----------------------------------------------------------------------------
# The read path leaves little of the period after the SRAM access, so the
# registers that take A_DOUT directly are held to a band in front of their
# macro's pins, one halo away.
set capture_rows 8
foreach macro [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] {
    set flops {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] getName] in $scan_masters} {
                lappend flops [$load getInst]
            }
        }
    }
    if {![llength $flops]} {
        continue
    }
    set box [$macro getBBox]

    # The power derivative's gated registers take more SRAM outputs
    # directly (the unique-word SRAM's 16 bits feed 144 of them), so its
    # band is made deep enough to hold them at half of its rows.
    set capture_depth [expr {$capture_rows * $row_height}]
    if {$flow_level eq "btr_lp"} {
        set flop_area 0.0
        foreach flop [lsort -unique $flops] {
            set master [$flop getMaster]
            set flop_area [expr {$flop_area + double([$master getWidth]) * [$master getHeight]}]
        }
        set rows [expr {int(ceil($flop_area / 0.5 / [$box getDX] / $row_height))}]
        set capture_depth [expr {max($capture_rows, $rows) * $row_height}]
    }
    if {[$macro getOrient] eq "MX"} {
        set band_ly [expr {[$box yMax] + $halo}]
    } else {
        set band_ly [expr {[$box yMin] - $halo - $capture_depth}]
    }
    set band_ly [expr {$core_ly + int(round(double($band_ly - $core_ly) / $row_height)) * $row_height}]
    set name "sram_out_[string map {\\ {} . _ [ _ ] {}} [$macro getName]]"
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [$box xMin] $band_ly [$box xMax] [expr {$band_ly + $capture_depth}]
    set group [odb::dbGroup_create $region $name]
    foreach flop [lsort -unique $flops] {
        $group addInst $flop
    }
    puts "floorplan: [llength [lsort -unique $flops]] output registers of [$macro getName] in front of its pins"
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source [file dirname [info script]]/pdn.tcl

# ----------------------------------------------------------------------------
# Figures and checks
# ----------------------------------------------------------------------------
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set core_um2    [expr {[um $core_width] * [um $core_height]}]
set keepout_um2 [expr {[um $keepout_width] * [um $keepout_height]}]
set plan_utilization [expr {100.0 * ($placed_area / $dbu / $dbu + $macro_area) / ($core_um2 - $keepout_um2)}]

set report [open [report_file floorplan.txt] w]
puts $report [format "core_width_um        %.2f" [um $core_width]]
puts $report [format "core_height_um       %.2f" [um $core_height]]
puts $report [format "keepout_um           %.2f %.2f" [um $keepout_width] [um $keepout_height]]
puts $report [format "cell_area_um2        %.0f" [expr {$placed_area / $dbu / $dbu}]]
puts $report [format "macro_area_um2       %.0f" $macro_area]
puts $report [format "plan_utilization_pct %.2f" $plan_utilization]
close $report
puts [file_text [report_file floorplan.txt]]

write_stage floorplan
