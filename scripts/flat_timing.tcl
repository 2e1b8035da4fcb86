proc fail {text} {
    puts "FLAT FAIL: $text"
    exit 1
}

# INPUTS
foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_SDC FLAT_TOP FLAT_TOP_NETLIST FLAT_TOP_SPEF
              FLAT_PARTITION FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF FLAT_INSTANCES FLAT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_SDC) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
    $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_PARTITION_SPEF)]
if {$mode eq "func"} {
    if {![info exists ::env(FLAT_PARTITION_SDC)]} {
        fail "FLAT_PARTITION_SDC is not set"
    }
    lappend inputs $::env(FLAT_PARTITION_SDC)
}
foreach file $inputs {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
file mkdir $::env(FLAT_OUT)

# DESIGN
# Liberty alone links the netlists, so the partitions stay instances of their own module
# and each takes its own SPEF.
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)

# The partition's port budgets, as the timer reads them from its SDC, in a first link of
# the partition alone.
if {$mode eq "func"} {
    link_design $::env(FLAT_PARTITION)
    read_sdc $::env(FLAT_PARTITION_SDC)
    write_sdc $::env(FLAT_OUT)/${mode}_${corner}_budgets.sdc
}

link_design $::env(FLAT_TOP)
foreach instance $::env(FLAT_INSTANCES) {
    if {[get_cells -quiet $instance] eq ""} {
        fail "the top has no instance $instance"
    }
}

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_INSTANCES) {
    read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}

# A driver whose net has no load needs no parasitics (unread reserved inputs, spare SRAM
# outputs), and neither does a tie cell. Every other one must have them.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
        fail "cannot find the unannotated driver $name"
    }
    if {![get_property $driver is_port] && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} continue
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] || [llength $outputs]} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    fail "[llength $bare] loaded nets have no parasitics, such as [lrange $bare 0 4]"
}

# CONSTRAINTS
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
    read_sdc $sdc
}

# The banks inside the partitions have only a typical view, and the partition's own SDC,
# which the top does not read, carries their derate.
set banks [get_lib_cells -quiet */fakeram_256x128]
if {![llength $banks]} {
    fail "no bank macro among the libraries"
}
set_timing_derate -early 0.90 -cell_delay $banks
set_timing_derate -late 1.10 -cell_delay $banks

# SLACK
# Setup and hold at the slow corner, where the targets stand, and hold at the fast one.
# Times are in ps, figures in ns.
set checks [expr {$corner eq "SS" ? {setup hold} : {hold}}]
set slacks {}
foreach check $checks {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    report_checks -path_delay $side -group_path_count 20 -format full_clock -digits 1 \
        > $::env(FLAT_OUT)/${mode}_${corner}_$check.rpt
    set slack [worst_slack -$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        fail "no $check path is timed in $mode at $corner"
    }
    puts [format "FIGURE flat_%s_slack_%s_%s_ns %.4f" $check $mode $corner [expr {$slack / 1000.0}]]
    dict set slacks $check $slack
}

# PORT TABLES
# For the clock-arrival and port-budget checks: the clock arrival of every register, marked
# where it sits one stage from a partition pin, and the times at every partition pin. Reset
# reaches every register of a partition and scan is held off, so inside a partition only
# the functional pins mark registers. A hierarchical pin takes the times of the first cell
# inside, which stands at the pin.
proc registers_of {pins} {
    set names {}
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        lappend names [get_full_name [get_cells -of_objects $pin]]
    }
    return $names
}

# Earliest and latest arrival, and the required times of hold and setup, over both
# transitions. Only arrival and slack are asked for, since OpenSTA gives no required time
# as a property.
proc pin_times {pin} {
    set times {}
    foreach transition {rise fall} {
        foreach property {arrival_min arrival_max slack_min slack_max} {
            set $property [get_property $pin ${property}_$transition]
        }
        if {[catch {list [expr {$arrival_min - $slack_min}] [expr {$arrival_max + $slack_max}]} required]} continue
        dict lappend times arrival_min $arrival_min
        dict lappend times arrival_max $arrival_max
        dict lappend times required_min [lindex $required 0]
        dict lappend times required_max [lindex $required 1]
    }
    if {![dict size $times]} {
        return {INF -INF -INF INF}
    }
    lmap {name pick} {arrival_min min arrival_max max required_min max required_max min} {
        format %.3f [tcl::mathfunc::$pick {*}[dict get $times $name]]
    }
}

if {$mode eq "func"} {
    set marked {}
    foreach instance $::env(FLAT_INSTANCES) {
        set functional_in [get_pins -quiet "$instance/req_* $instance/wr_* $instance/ret_*" -filter "direction == input"]
        set functional_out [get_pins -quiet "$instance/rsp_* $instance/ret_free*" -filter "direction == output"]
        set inputs [get_pins -quiet $instance/* -filter "direction == input && name != clk"]
        set outputs [get_pins -quiet $instance/* -filter "direction == output"]
        set inside [concat \
            [registers_of [get_fanout -from $functional_in -endpoints_only]] \
            [registers_of [get_fanin -to $functional_out -startpoints_only]]]
        set outside [concat \
            [registers_of [get_fanin -to $inputs -startpoints_only]] \
            [registers_of [get_fanout -from $outputs -endpoints_only]]]
        foreach name $inside {
            dict set marked $name 1
        }
        foreach name $outside {
            if {![string match $instance/* $name]} {
                dict set marked $name 1
            }
        }
    }

    set table [open $::env(FLAT_OUT)/${mode}_${corner}_registers.tsv w]
    puts $table "group\tregister\tport\tearly_ps\tlate_ps"
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set flop [get_cells -of_objects $pin]
        set name [get_full_name $flop]
        if {[string match fake* [get_property $flop ref_name]]} continue
        set group top
        foreach instance $::env(FLAT_INSTANCES) {
            if {[string match $instance/* $name]} {
                set group $instance
            }
        }
        set port [dict exists $marked $name]
        puts $table "$group\t$name\t$port\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]"
    }
    close $table

    set table [open $::env(FLAT_OUT)/${mode}_${corner}_pins.tsv w]
    puts $table "instance\tpin\tdirection\tarrival_min_ps\tarrival_max_ps\trequired_min_ps\trequired_max_ps"
    foreach instance $::env(FLAT_INSTANCES) {
        foreach pin [get_pins $instance/*] {
            set name [get_property $pin name]
            if {$name eq "clk"} continue
            puts $table "$instance\t$name\t[get_property $pin direction]\t[join [pin_times $pin] \t]"
        }
    }
    close $table
}

# VERDICT
# A miss still leaves the tables above for the other checks, so only an input that could
# not be read ends the session with an error.
dict for {check slack} $slacks {
    if {$slack < 0} {
        puts [format "FLAT MISS: %s slack in %s at %s is %.1f ps" $check $mode $corner $slack]
    } else {
        puts "FLAT PASS: $check in $mode at $corner"
    }
}
