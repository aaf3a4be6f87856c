# ============================================================================
# scan_swap.tcl : plain flops replaced by mux-D scan flops
# ============================================================================

set block  [ord::get_db_block]
set enable [port_net scan_en]
set swapped 0

# The twins carry extra pins, so each flop is rebuilt under its own name
# rather than swapped in place.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} {
        continue
    }
    set twin [[ord::get_db] findMaster [dict get $scan_twins $master]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $enable
    incr swapped
}

set plain_left 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
        incr plain_left
    }
}
if {$plain_left} {
    error "scan: $plain_left plain flops left after the swap"
}
puts "scan: $swapped flops swapped"
