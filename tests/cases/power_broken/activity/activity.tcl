# ======================================================================
# activity.tcl : workload activity of power_broken.v, a line cut short
# ======================================================================
set "::so::activity(clk)" {2.29884e+08 0.499997}
set "::so::activity(d)" {6151.39 0.657832}
set "::so::activity(u_a.u_gate.u_cell.CLK)" {2.29884e+08 0.499997}
set "::so::activity(u_a.u_gate.u_cell.GATE)" {6151.39}
set "::so::activity(u_a.u_gate.u_cell.GCLK)" {1.51226e+08 0.328916}
set "::so::activity(u_b.u_gate.u_cell.GATE)" {6151.39 0.657832}
set "::so::activity(u_b.u_gate.u_cell.GCLK)" {1.51226e+08 0.328916}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
