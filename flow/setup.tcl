# ============================================================================
# setup.tcl : libraries, corners and stage files of the layout flow
# ============================================================================

set design        btr
set platform_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set flow_dir      $::env(FLOW_DIR)
set sdc_file      $::env(FLOW_SDC)

set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------
# btr is the frozen design on the kit as installed. The speed grade btr_150
# and the power derivative btr_lp are built on the updated kit of FLOW_KIT
# (flow/eco_kit.py), so their banned cells are never used and their wire
# values and extraction rules hold in every stage.
set flow_level btr
set kit_dir ""
if {[info exists ::env(BTR_LEVEL)] && $::env(BTR_LEVEL) ne ""} {
    set flow_level $::env(BTR_LEVEL)
}
if {[info exists ::env(FLOW_KIT)] && $::env(FLOW_KIT) ne ""} {
    set kit_dir $::env(FLOW_KIT)
}
if {$flow_level ni {btr btr_150 btr_lp}} {
    error "setup: the flow builds btr, btr_150 and btr_lp, not $flow_level"
}
if {($flow_level ne "btr") != ($kit_dir ne "")} {
    error "setup: btr_150 and btr_lp, and only they, are built on the updated kit (BTR_LEVEL $flow_level, FLOW_KIT '$kit_dir')"
}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# The platform holds only the 64x64 view, so every SRAM view is taken from the
# kit's reference library, never from the platform.
set sram_masters {
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
set lef_files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
foreach master $sram_masters {
    lappend lef_files $sram_dir/lef/$master.lef
}

# ----------------------------------------------------------------------------
# Timing views by corner
# ----------------------------------------------------------------------------
# slow: 1.08 V, 125 C, max RC     fast: 1.32 V, -40 C, min RC
set corner_libs [dict create \
    slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib  slow_1p08V_125C] \
    fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib  fast_1p32V_m55C]]

# Wire capacitance against the nominal extraction, per corner
set corner_cap_scale [dict create slow 1.11 fast 0.89]

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------
# One cell a line in the updated kit's lists, with # for comments
proc kit_cells {path} {
    set channel [open $path]
    set cells {}
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend cells $line
        }
    }
    close $channel
    if {![llength $cells]} {
        error "setup: $path lists no cell"
    }
    return $cells
}

# The frozen design uses the kit as installed. The clock gate without test
# enable, the hold keeper and the unscanned wide flop stay out because the
# block needs none of them. Repair buffers start at buf_2: with buf_1 the
# repair placed about 4,800 of them, which would put the projected ECO size
# of the plan's Section 11 at 9 % against its 6 %.
set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_buf_1
}
if {$kit_dir ne ""} {
    lappend dont_use_cells {*}[kit_cells $kit_dir/dont_use.txt]
}
set fill_cells     {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode_cell     sg13g2_antennanp
set port_buffer    sg13g2_buf_4
set site_name      CoreSite

set macro_halo     40.0

set signal_layers  Metal2-Metal5
set route_bottom   Metal1
set route_top      Metal5

# ----------------------------------------------------------------------------
# Procedures shared by the stages
# ----------------------------------------------------------------------------
# A database brings its own technology and cells, so LEF is read only ahead
# of the netlist.
proc read_views {{with_lef 1}} {
    if {$with_lef} {
        foreach lef $::lef_files {
            read_lef $lef
        }
    }
    define_corners {*}[dict keys $::corner_libs]
    dict for {corner views} $::corner_libs {
        lassign $views cell_lib sram_suffix
        read_liberty -corner $corner $cell_lib
        foreach master $::sram_masters {
            read_liberty -corner $corner $::sram_dir/lib/${master}_$sram_suffix.lib
        }
    }
}

# Wire values of the platform at each corner, capacitance scaled to the
# corner's extraction
proc set_corner_rc {} {
    set rc_file $::platform_dir/setRC.tcl
    if {$::kit_dir ne ""} {
        set rc_file $::kit_dir/setRC.tcl
    }
    set lines [split [file_text $rc_file] \n]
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

proc file_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc read_constraints {} {
    puts "constraints: begin $::sdc_file"
    read_sdc $::sdc_file
    puts "constraints: end"
    set_corner_rc
}

proc apply_dont_use {} {
    set_dont_use $::dont_use_cells
}

# Port budgets count from the registers' mean clock arrival once a tree
# stands, so stages from the clock tree on read the SDC with it marked built.
proc read_stage {stage} {
    if {$stage ni {floorplan place}} {
        set ::clock_tree_built 1
    }
    read_views 0
    read_db $::flow_dir/$stage.odb
    read_constraints
    apply_dont_use
}

proc write_stage {stage} {
    write_db $::flow_dir/$stage.odb
    write_def $::flow_dir/$stage.def
    write_verilog -remove_cells $::fill_cells $::flow_dir/$stage.v
}

# Found by master and instance name, ordered by the index in the name
proc find_macros {master pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name -> index]} {
            lappend found [list [expr {$index eq "" ? 0 : $index}] $inst]
        }
    }
    if {[llength $found] != $count} {
        error "macros: $count instances of $master matching $pattern expected, [llength $found] found"
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc buffer_macros {} {
    find_macros RM_IHPSG13_1P_512x32_c2_bm_bist {buf\D*(\d+)} 6
}

proc coefficient_macro {} {
    find_macros RM_IHPSG13_1P_64x64_c2_bm_bist {()} 1
}

# Every SRAM by its role in the floorplan
proc sram_roles {} {
    set roles [dict create]
    set index 0
    foreach inst [buffer_macros] {
        dict set roles buffer$index $inst
        incr index
    }
    dict set roles plan        [lindex [find_macros RM_IHPSG13_1P_512x32_c2_bm_bist {plan()} 1] 0]
    dict set roles unique_word [lindex [find_macros RM_IHPSG13_1P_256x16_c2_bm_bist {()} 1] 0]
    dict set roles coefficient [lindex [coefficient_macro] 0]
    return $roles
}

# Mean core_clk arrival at the registers less that at the SRAM clock pins,
# slow corner
proc sram_clock_advance {} {
    set sum 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::sram_masters} {
            continue
        }
        set name "[$inst getName]/A_CLK"
        with_output_to_variable text {report_arrival -scene slow -digits 6 [get_pins $name]}
        if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no core_clk arrival at $name"
        }
        set sum [expr {$sum + ($early + $late) / 2}]
        incr count
    }
    expr {[mean_clock_arrival core_clk slow] - $sum / $count}
}

proc report_file {name} {
    return $::flow_dir/reports/$name
}

# ----------------------------------------------------------------------------
# Stage figures
# ----------------------------------------------------------------------------
# Worst and total negative slack of each path group, from the endpoint list
proc group_slacks {path_delay corner file} {
    report_checks -path_delay $path_delay -corner $corner -format end \
        -group_path_count 1000000 -endpoint_path_count 1 > $file
    set figures {}
    set group ""
    foreach line [split [file_text $file] \n] {
        if {[regexp {group (.+)$} $line -> group]} {
            dict set figures $group [list 1e9 0.0 0]
            continue
        }
        if {$group ne "" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
            lassign [dict get $figures $group] worst total count
            set worst [expr {min($worst, $slack)}]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
            }
            dict set figures $group [list $worst $total [incr count]]
        }
    }
    return $figures
}

# Worst setup slack at the enable of every clock gate, slow corner
proc gate_setup_slack {file} {
    set enables {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]] {
        if {[get_property $pin lib_pin_name] eq "GATE"} {
            lappend enables $pin
        }
    }
    if {![llength $enables]} {
        error "figures: no clock gate enable found"
    }
    report_checks -to $enables -path_delay max -corner slow -format end -digits 3 \
        -group_path_count 1000000 -endpoint_path_count 1 > $file
    set slacks [dict create]
    foreach line [split [file_text $file] \n] {
        if {[regexp {^(\S+)/GATE .* (-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> gate slack]} {
            dict set slacks $gate [expr {[dict exists $slacks $gate] ? min($slack, [dict get $slacks $gate]) : $slack}]
        }
    }
    if {[dict size $slacks] != [llength $enables]} {
        error "figures: [dict size $slacks] of [llength $enables] clock gate enables timed"
    }
    return [tcl::mathfunc::min {*}[dict values $slacks]]
}

proc report_figures {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set keepout_area 0.0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set keepout_area [expr {$keepout_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    }

    set lines {}
    set values {}
    lappend lines [format "%-28s %s" stage $stage]
    lappend lines [format "%-28s %d" cells $cells]
    lappend lines [format "%-28s %.0f" cell_area_um2 $cell_area]
    lappend lines [format "%-28s %.0f" macro_area_um2 $macro_area]
    lappend lines [format "%-28s %.2f" plan_utilization_pct \
        [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}]]
    lappend lines [format "%-28s %.2f" utilisation_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        lappend lines [format "%-28s %.3f" sram_clock_advance_ns [sram_clock_advance]]
        if {$::flow_level eq "btr_lp"} {
            foreach corner {slow fast} {
                lappend lines [format "%-28s %.3f" core_clk_insertion_${corner}_ns [mean_clock_arrival core_clk $corner]]
            }
        }
    }

    foreach {path_delay corner kind} {max slow setup min fast hold} {
        dict for {group figures} [group_slacks $path_delay $corner [report_file ${stage}_${kind}_endpoints.txt]] {
            lassign $figures worst total count
            set name [string map {" " _} $group]
            lappend lines [format "%-28s %.3f" ${kind}_wns_${name}_$corner $worst]
            lappend lines [format "%-28s %.3f" ${kind}_tns_${name}_$corner $total]
            dict set values ${kind}_wns_$name $worst
        }
    }

    # Enable setup of the power derivative's clock gates, worst at slow
    if {$::flow_level eq "btr_lp"} {
        set slack [gate_setup_slack [report_file ${stage}_gate_setup.txt]]
        lappend lines [format "%-28s %.3f" setup_wns_clock_gates_slow $slack]
        dict set values setup_wns_clock_gates $slack
    }

    # The power derivative follows its power from stage to stage, with
    # Liberty's default activity at the slow corner.
    if {$::flow_level eq "btr_lp"} {
        report_power -corner slow > [report_file ${stage}_power_estimate.txt]
        foreach line [split [file_text [report_file ${stage}_power_estimate.txt]] \n] {
            if {[regexp {^(Sequential|Combinational|Clock|Macro|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
                lappend lines [format "%-28s %.2f" power_[string tolower $group]_slow_mw [expr {$watts * 1000.0}]]
            }
        }
    }

    set report [open [report_file ${stage}_figures.txt] w]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]
    return $values
}

file mkdir $flow_dir/reports
