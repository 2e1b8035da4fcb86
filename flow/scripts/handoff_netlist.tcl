proc fail {text} {
    puts "HANDOFF FAIL: $text"
    exit 1
}

# A warning while a view is read or linked means that part of it was not taken in, so it
# fails the read like an error.
proc read_clean {what command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} error]
    set text [sta::redirect_string_end]
    if {$failed} {
        fail "$what: $error"
    }
    set complaints [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
    if {[llength $complaints]} {
        fail "$what: [llength $complaints] warnings, the first: [lindex $complaints 0]"
    }
}

# INPUTS
foreach name {VIEW_CELL VIEW_NETLIST VIEW_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set cell $::env(VIEW_CELL)
set netlist $::env(VIEW_NETLIST)
set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : ""}]
set sdc [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : ""}]
if {($spef eq "") == ($sdc eq "")} {
    fail "set either VIEW_SPEF or VIEW_SDC"
}
foreach file [concat $::env(VIEW_LIBS) $netlist $spef $sdc] {
    if {![file readable $file] || [file size $file] == 0} {
        fail "cannot read $file"
    }
}

# DESIGN
foreach library $::env(VIEW_LIBS) {
    if {[catch {read_liberty $library} error]} {
        fail "cannot read [file tail $library]: $error"
    }
}
read_clean "reading [file tail $netlist]" {read_verilog $netlist}
read_clean "linking $cell" {
    if {![link_design -no_black_boxes $cell]} {
        error "the link failed"
    }
}
set instances [llength [get_cells -hierarchical *]]
set nets [llength [get_nets -hierarchical *]]

# PARASITICS
# A driver whose net has no load needs no parasitics (unread reserved inputs, spare SRAM
# outputs), and neither does a tie cell. Every other one must have them.
if {$spef ne ""} {
    read_clean "reading [file tail $spef]" {read_spef $spef}
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set bare {}
    set exempt 0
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
        set net [get_nets -quiet -of_objects $driver]
        set loaded 0
        if {$net ne ""} {
            set loaded [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
        }
        if {!$loaded || (![get_property $driver is_port] &&
                [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]])} {
            incr exempt
            continue
        }
        lappend bare $name
    }
    if {[llength $bare]} {
        fail "[llength $bare] loaded nets of [file tail $netlist] have no parasitics in [file tail $spef], such as [lrange $bare 0 4]"
    }
    puts [format "HANDOFF NETLIST %s with %s: %d instances, %d nets, every loaded net annotated (%d unloaded or tie drivers without)" \
        [file tail $netlist] [file tail $spef] $instances $nets $exempt]
}

# CONSTRAINTS
# The SDC counts its port budgets from the clock arrival at the registers, as on a routed
# netlist.
if {$sdc ne ""} {
    set ::clock_tree_built 1
    read_clean "reading [file tail $sdc]" {read_sdc $sdc}
    set clocks [all_clocks]
    if {![llength $clocks]} {
        fail "[file tail $sdc] defines no clock"
    }
    set periods [lmap clock $clocks {format "%s %.0f ps" [get_name $clock] [get_property $clock period]}]

    # A file cut short between two commands reads without error, and leaves endpoints
    # without constraints.
    with_output_to_variable unconstrained {check_setup -unconstrained_endpoints -verbose}
    set endpoints [lsearch -all -inline -regexp [split $unconstrained \n] {^\s+\S}]
    if {[llength $endpoints]} {
        fail "[llength $endpoints] endpoints of [file tail $netlist] are unconstrained by [file tail $sdc], such as [string trim [lindex $endpoints 0]]"
    }
    puts [format "HANDOFF SDC %s on %s: clock %s, read without warnings, every endpoint constrained" \
        [file tail $sdc] [file tail $netlist] [join $periods ", "]]
}
