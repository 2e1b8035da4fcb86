proc fail {text} {
    puts "SCAN FAIL: $text"
    exit 1
}

# INPUTS
foreach name {SCAN_TOP SCAN_NETLISTS SCAN_LEFS SCAN_LIBS SCAN_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach file [concat $::env(SCAN_NETLISTS) $::env(SCAN_LEFS) $::env(SCAN_LIBS)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# DESIGN
# With LEF read, the link flattens the partitions into the top, and the walk below meets
# no hierarchical pin.
foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
}
foreach lib $::env(SCAN_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(SCAN_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(SCAN_TOP)

# One step along a chain: from a net through buffers and inverters to the scan inputs and
# scan outputs that it reaches, each with the inversions on its way.
proc successors {net} {
    set found {}
    set frontier [list [list $net 0]]
    set seen {}
    while {[llength $frontier]} {
        set frontier [lassign $frontier item]
        lassign $item net inverted
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        foreach port [get_ports -quiet -of_objects $net] {
            if {[string match scan_out* [get_full_name $port]]} {
                lappend found [list $port $inverted]
            }
        }
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input"} continue
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set pin_name [get_property $pin lib_pin_name]
            if {[string match SDFH* $master] && $pin_name eq "SI"} {
                lappend found [list $pin $inverted]
            } elseif {[string match *INV* $master]} {
                set output [get_pins -of_objects $cell -filter "direction == output"]
                lappend frontier [list [get_nets -of_objects $output] [expr {!$inverted}]]
            } elseif {[string match BUF* $master] || [string match HB* $master]} {
                set output [get_pins -of_objects $cell -filter "direction == output"]
                lappend frontier [list [get_nets -of_objects $output] $inverted]
            }
        }
    }
    return $found
}

# CHAINS
# Each chain is walked from its scan_in port. An SDFH flop has only QN, so every stage
# inverts, and the repairs may have added inverters on the way too.
set chains {}
set on_chain {}
foreach port [lsort -dictionary [lmap port [get_ports -quiet scan_in*] { get_full_name $port }]] {
    if {![regexp {\[(\d+)\]$} $port -> chain]} {
        fail "cannot read the chain number of $port"
    }
    set net [get_nets -of_objects [get_ports $port]]
    set inverted 0
    set members {}
    while 1 {
        set next [successors $net]
        if {[llength $next] != 1} {
            set where [expr {[llength $members] ? "after [lindex $members end]" : "at $port"}]
            fail "chain $chain reaches [llength $next] scan inputs or outputs $where"
        }
        lassign [lindex $next 0] pin step
        set inverted [expr {$inverted ^ $step}]
        if {[get_ports -quiet [get_full_name $pin]] ne ""} {
            set tail [get_full_name $pin]
            break
        }
        set flop [get_cells -of_objects $pin]
        set flop_name [get_full_name $flop]
        if {[dict exists $on_chain $flop_name]} {
            fail "chain $chain meets $flop_name a second time"
        }
        dict set on_chain $flop_name $chain
        lappend members $flop_name
        set inverted [expr {!$inverted}]
        set net [get_nets -of_objects [get_pins -of_objects $flop -filter "direction == output"]]
    }
    if {$tail ne "scan_out\[$chain\]"} {
        fail "chain $chain starts at $port and ends at $tail"
    }
    dict set chains $chain [list [llength $members] $inverted $members]
    puts [format "Chain %2d: %5d flops, %s" $chain [llength $members] [expr {$inverted ? "inverted" : "upright"}]]
}

# Every scan flop must sit on a chain.
if {![dict size $chains]} {
    fail "$::env(SCAN_TOP) has no scan_in port"
}
set flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set missed [expr {[llength $flops] - [dict size $on_chain]}]
if {$missed} {
    fail "$missed of [llength $flops] scan flops are on no chain"
}

# STITCH REPORT
# The flow writes one line a flop, chain number first, in chain order. Only the chains of
# this level are in it, so the partition chains of the top are not compared here.
if {[info exists ::env(SCAN_REPORT)] && $::env(SCAN_REPORT) ne ""} {
    if {![file readable $::env(SCAN_REPORT)]} {
        fail "cannot read $::env(SCAN_REPORT)"
    }
    set listed {}
    set stream [open $::env(SCAN_REPORT)]
    while {[gets $stream line] >= 0} {
        if {![regexp {^(\d+) (\S+)$} $line -> chain name]} {
            fail "cannot read the line '$line' of $::env(SCAN_REPORT)"
        }
        dict lappend listed $chain [string map {\\ {}} $name]
    }
    close $stream
    dict for {chain names} $listed {
        if {![dict exists $chains $chain]} {
            fail "the stitch report lists chain $chain, which the netlist does not have"
        }
        set walked [lmap name [lindex [dict get $chains $chain] 2] { string map {\\ {}} $name }]
        for {set index 0} {$index < max([llength $walked], [llength $names])} {incr index} {
            if {[lindex $walked $index] ne [lindex $names $index]} {
                fail "chain $chain differs from the stitch report at flop $index: [lindex $walked $index] in the netlist, [lindex $names $index] in the report"
            }
        }
    }
    puts "Stitch report: [dict size $listed] chains agree with the netlist"
}

# RESULT
# One line a chain, read by the shift bench as plusargs.
set stream [open $::env(SCAN_OUT) w]
dict for {chain entry} $chains {
    lassign $entry length inverted
    puts $stream "+length$chain=$length +inverted$chain=$inverted"
}
close $stream
puts "SCAN CHAINS: [dict size $chains] chains, [dict size $on_chain] flops"
