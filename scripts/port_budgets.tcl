proc fail {text} {
    puts "PORT BUDGETS FAIL: $text"
    exit 1
}

lassign $argv flat_dir top_def partition
if {$flat_dir eq "" || $top_def eq "" || $partition eq ""} {
    fail "usage: tclsh port_budgets.tcl FLAT_DIR TOP_DEF PARTITION_CELL"
}
foreach file [list $flat_dir/func_SS_budgets.sdc $top_def \
        $flat_dir/func_SS_pins.tsv $flat_dir/func_FF_pins.tsv \
        $flat_dir/func_SS_registers.tsv $flat_dir/func_FF_registers.tsv] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

proc rows {path header} {
    set stream [open $path]
    gets $stream line
    if {$line ne $header} {
        fail "$path does not start with the expected header"
    }
    set found {}
    while {[gets $stream line] >= 0} {
        lappend found [split $line \t]
    }
    close $stream
    return $found
}

# BUDGETS
# The partition's SDC as the timer wrote it back, one port and side a line. Times in ps.
set stream [open $flat_dir/func_SS_budgets.sdc]
set budgets {}
while {[gets $stream line] >= 0} {
    if {[regexp {^create_clock .*-period ([0-9.]+)} $line -> period]} continue
    if {[regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+)} $line -> side value]} {
        set uncertainty($side) $value
        continue
    }
    if {[regexp {^set_(input|output)_delay ([-0-9.]+) .* -(min|max) .*\[get_ports (?:\{([^\}]+)\}|([^\]]+))\]$} \
            $line -> direction delay side braced plain]} {
        dict set budgets "$braced$plain" $side $delay
    } elseif {[regexp {^set_(input|output)_delay} $line]} {
        fail "cannot read the line '$line' of the partition's budgets"
    }
}
close $stream
if {![info exists period] || ![info exists uncertainty(setup)] || ![info exists uncertainty(hold)] || ![dict size $budgets]} {
    fail "the partition's budgets name no clock, uncertainty or port delay"
}

# MEAN CLOCK ARRIVAL
# The budgets count from the partition's mean clock arrival, which flat is the mean over
# the registers of that copy: launch at the late and capture at the early edge for setup,
# the other way round for hold.
foreach corner {SS FF} {
    foreach row [rows $flat_dir/func_${corner}_registers.tsv "group\tregister\tport\tearly_ps\tlate_ps"] {
        lassign $row group register port early late
        dict lappend early_times $corner,$group $early
        dict lappend late_times $corner,$group $late
    }
}
foreach name {early late} {
    set ${name}_mean [dict map {key values} [set ${name}_times] {
        expr {[tcl::mathop::+ {*}$values] / [llength $values]}
    }]
}
proc mean {means key} {
    if {![dict exists $means $key]} {
        fail "no register of $key"
    }
    dict get $means $key
}

# PLACEMENTS
# The DEF's orientation of each copy, from its COMPONENTS section.
set orientations {N R0 S R180 W R90 E R270 FN MY FS MX FW MX90 FE MY90}
set stream [open $top_def]
set statement ""
set inside 0
while {[gets $stream line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
        set inside 1
        continue
    }
    if {!$inside} continue
    if {[regexp {^END COMPONENTS} $line]} break
    append statement " $line"
    if {![string match *\;* $line]} continue
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED)\s+\(\s*[-0-9]+\s+[-0-9]+\s*\)\s+(\S+)} \
            $statement -> instance master status orientation] && $master eq $partition} {
        dict set placement $instance [dict get $orientations $orientation]
    }
    set statement ""
}
close $stream
if {![info exists placement]} {
    fail "$top_def places no $partition partition"
}

# MARGINS
# Outside time that the top really takes at each pin, against the budget:
#   input setup   arrival_max - late mean                 at most the -max delay
#   input hold    arrival_min - early mean                at least the -min delay
#   output setup  early mean + period - setup uncertainty - required_max   at most the -max delay
#   output hold   late mean + hold uncertainty - required_min               at least the -min delay
set ss_pins [rows $flat_dir/func_SS_pins.tsv "instance\tpin\tdirection\tarrival_min_ps\tarrival_max_ps\trequired_min_ps\trequired_max_ps"]
set ff_pins [rows $flat_dir/func_FF_pins.tsv "instance\tpin\tdirection\tarrival_min_ps\tarrival_max_ps\trequired_min_ps\trequired_max_ps"]
if {[llength $ss_pins] != [llength $ff_pins]} {
    fail "the SS and FF pin tables differ in length"
}
set worst {}
set by_interface {}
set untimed {}
set missed 0
foreach ss $ss_pins ff $ff_pins {
    lassign $ss instance pin direction - arrival_max - required_max
    lassign $ff ff_instance ff_pin - arrival_min - required_min -
    if {$ff_instance ne $instance || $ff_pin ne $pin} {
        fail "the SS and FF pin tables list $instance/$pin and $ff_instance/$ff_pin in one row"
    }
    if {![dict exists $placement $instance]} {
        fail "$instance is not placed in $top_def"
    }
    if {![dict exists $budgets $pin max] || ![dict exists $budgets $pin min]} {
        fail "the partition's SDC gives $pin no budget"
    }
    set times [expr {$direction eq "input" ? [list $arrival_max $arrival_min] : [list $required_max $required_min]}]
    if {[lsearch -not -regexp $times {^-?[0-9.]+$}] >= 0} {
        lappend untimed $instance/$pin
        continue
    }
    if {$direction eq "input"} {
        set setup [expr {[dict get $budgets $pin max] - ($arrival_max - [mean $late_mean SS,$instance])}]
        set hold [expr {($arrival_min - [mean $early_mean FF,$instance]) - [dict get $budgets $pin min]}]
    } else {
        set outside [expr {[mean $early_mean SS,$instance] + $period - $uncertainty(setup) - $required_max}]
        set setup [expr {[dict get $budgets $pin max] - $outside}]
        set outside [expr {[mean $late_mean FF,$instance] + $uncertainty(hold) - $required_min}]
        set hold [expr {$outside - [dict get $budgets $pin min]}]
    }
    set interface [lindex [regexp -inline {^(req_|rsp_|wr_|ret_|scan_out|scan_in|scan_en|rst_n)} $pin] 1]
    if {$interface eq ""} {
        set interface [lindex [split $pin \[] 0]
    }
    foreach side {setup hold} {
        set margin [set $side]
        set key $instance,$side
        if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $margin $pin]
        }
        set key $interface,$instance,$side
        if {![dict exists $by_interface $key] || $margin < [lindex [dict get $by_interface $key] 0]} {
            dict set by_interface $key [list $margin $pin]
        }
        if {$margin < 0} {
            incr missed
        }
    }
}

# RESULT
if {[llength $untimed]} {
    puts "Not timed flat, so not judged: [llength $untimed] pins, such as [lrange $untimed 0 3]"
}
foreach instance [lsort [dict keys $placement]] {
    set orientation [dict get $placement $instance]
    foreach side {setup hold} {
        if {![dict exists $worst $instance,$side]} {
            fail "no pin of $instance is timed for $side"
        }
        lassign [dict get $worst $instance,$side] margin pin
        puts [format "%s (%s) %s: least margin %.1f ps at %s" $instance $orientation $side $margin $pin]
        puts [format "FIGURE port_budget_%s_margin_%s_ps %.1f" $side $orientation $margin]
    }
}
# By interface, for the integration notes: the least setup and hold margin of each port
# group in each placement.
foreach key [lsort [dict keys $by_interface *,setup]] {
    lassign [split $key ,] interface instance
    lassign [dict get $by_interface $key] setup setup_pin
    lassign [dict get $by_interface $interface,$instance,hold] hold hold_pin
    puts [format "interface %-10s %-14s %-5s setup %+7.1f ps at %-16s hold %+7.1f ps at %s" \
        $interface $instance [dict get $placement $instance] $setup $setup_pin $hold $hold_pin]
}
if {$missed} {
    puts "PORT BUDGETS MISS: $missed budgets broken"
    exit 1
}
puts "PORT BUDGETS PASS"
