# ============================================================================
# clock_report.tcl : clock arrivals at registers and SRAMs, one corner
# ============================================================================

set corner      $::env(CLOCK_CORNER)
set db_file     $::env(CLOCK_DB)
set sdc_file    $::env(CLOCK_SDC)
set out_file    $::env(CLOCK_OUT)
set spef_file   [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]

set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set clocks       {core_clk cfg_clk}
set sram_pattern {^RM_IHPSG13_1P_}
set tree_cells   {^sg13g2_(buf|inv)_}
# Antenna diodes on the clock port net are no load of the tree
set diode_cells  {^sg13g2_antenna}

# Standard-cell and SRAM views of each corner
set corner_views [dict create \
    slow {slow_1p08V_125C slow_1p08V_125C} \
    typ  {typ_1p20V_25C   typ_1p20V_25C} \
    fast {fast_1p32V_m40C fast_1p32V_m55C}]

if {![dict exists $corner_views $corner]} {
    error "clock_report: unknown corner $corner"
}
lassign [dict get $corner_views $corner] cell_view sram_view
set_thread_count 1

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
if {![file exists $db_file]} {
    error "clock_report: $db_file is missing"
}
if {[file extension $db_file] eq ".def"} {
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach lef [lsort [glob $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_*.lef]] {
        read_lef $lef
    }
    read_def $db_file
} else {
    read_db $db_file
}
set block [ord::get_db_block]

set sram_names {}
set sram_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [regexp $sram_pattern [$master getName]]} {
        lappend sram_names [$inst getName]
        lappend sram_masters [$master getName]
    }
}
if {![llength $sram_names]} {
    error "clock_report: no SRAM in $db_file"
}

# ----------------------------------------------------------------------------
# Timing views, constraints, parasitics
# ----------------------------------------------------------------------------
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
foreach master [lsort -unique $sram_masters] {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_$sram_view.lib
}

set ::clock_tree_built 1
read_sdc $sdc_file

# Arrivals are reported without the SDC's on-chip variation derates, which
# would move early and late arrivals 5 % apart.
unset_timing_derate

if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics $spef_file
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics placement
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
set out [open $out_file w]
puts $out "corner\t$corner"
puts $out "parasitics\t$parasitics"
puts $out "srams\t[llength $sram_names]"

foreach clock $clocks {
    # A clock port that drives anything but buffers has no tree.
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock_report: no net on the port $clock"
    }
    set direct {}
    foreach iterm [[$bterm getNet] getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && ![regexp $tree_cells $master] && ![regexp $diode_cells $master]} {
            lappend direct "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    puts $out "tree\t$clock\t[llength $direct]\t[lindex $direct 0]"

    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set kind [expr {[regexp $sram_pattern [get_property $cell ref_name]] ? "sram" : "register"}]
        puts $out "pin\t$clock\t$kind\t[get_full_name $pin]\t[get_property $pin arrival_max_rise]"
    }
}

# ----------------------------------------------------------------------------
# SRAM branch
# ----------------------------------------------------------------------------
# Each SRAM clock pin must reach its port through buffers and inverters
# alone: no clock gate sits on the early branch.
foreach name $sram_names {
    set net [[[$block findInst $name] findITerm A_CLK] getNet]
    set found open
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]]} {
            set found -
            break
        }
        set driver [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $driver] != 1} {
            break
        }
        set master [[[[lindex $driver 0] getInst] getMaster] getName]
        if {![regexp $tree_cells $master]} {
            set found $master
            break
        }
        set inputs [lmap iterm [[[lindex $driver 0] getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set net [[lindex $inputs 0] getNet]
    }
    puts $out "branch\t[string map {\\ {}} $name]/A_CLK\t$found"
}

puts $out "end"
close $out
