# The clock's arrival at a pin, midway between its early and late rising edge.
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Clock pins of the registers that a functional port reaches or is reached from. Reset
# reaches every register and scan is held off in this mode, so both are left out.
proc port_registers {} {
    set inputs [get_ports {req_* wr_* ret_*} -filter "direction == input"]
    set outputs [get_ports {rsp_* ret_free*} -filter "direction == output"]
    set cells {}
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
    foreach pin [get_fanin -to $outputs -startpoints_only] {
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
    set pins {}
    foreach name [dict keys $cells] {
        set clock_pin [get_pins -quiet $name/CLK]
        if {[llength $clock_pin]} {
            lappend pins $clock_pin
        }
    }
    return $pins
}

# Mean, lowest and highest arrival over pins, at one corner.
proc arrival_spread {pins corner} {
    set times [lmap pin $pins { clock_arrival $pin $corner }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}
