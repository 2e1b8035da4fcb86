set offset_limit 40.0
set spread_limit 100.0

proc fail {text} {
    puts "CLOCK ARRIVAL FAIL: $text"
    exit 1
}

if {![llength $argv]} {
    fail "no register table given"
}

# PORT REGISTERS
# Each table comes from one flat session. A register's arrival is taken midway between its
# early and late rising edge.
set missed 0
foreach table $argv {
    if {![regexp {_([A-Z]+)_registers\.tsv$} $table -> corner]} {
        fail "cannot tell the corner of $table"
    }
    if {![file readable $table]} {
        fail "cannot read $table"
    }
    set stream [open $table]
    gets $stream header
    if {$header ne "group\tregister\tport\tearly_ps\tlate_ps"} {
        fail "$table does not start with the expected header"
    }
    set arrivals {}
    set groups {}
    while {[gets $stream line] >= 0} {
        lassign [split $line \t] group register port early late
        if {$port ne "1"} continue
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
            fail "$register has no clock arrival in $table"
        }
        set arrival [expr {($early + $late) / 2.0}]
        dict set arrivals $register $arrival
        dict lappend groups $group $arrival
    }
    close $stream
    if {![dict size $arrivals]} {
        fail "$table marks no port register"
    }

    # SPREAD
    set times [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set lowest [tcl::mathfunc::min {*}$times]
    set highest [tcl::mathfunc::max {*}$times]
    set offset [expr {max($highest - $mean, $mean - $lowest)}]
    set spread [expr {$highest - $lowest}]
    puts [format "%s: %d port registers, mean %.1f ps, from %.1f to %.1f ps" \
        $corner [dict size $arrivals] $mean $lowest $highest]
    foreach group [lsort [dict keys $groups]] {
        set values [dict get $groups $group]
        puts [format "  %-12s %6d registers, mean %.1f ps, from %.1f to %.1f ps" $group [llength $values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    puts [format "FIGURE clock_arrival_spread_%s_ps %.1f" $corner $spread]
    puts [format "FIGURE clock_arrival_offset_%s_ps %.1f" $corner $offset]

    if {$offset > $offset_limit || $spread > $spread_limit} {
        incr missed
        set far [lsort -real -decreasing -index 0 [lmap {register arrival} $arrivals {
            list [expr {abs($arrival - $mean)}] $register $arrival
        }]]
        foreach entry [lrange $far 0 4] {
            lassign $entry off register arrival
            puts [format "  %.1f ps from the mean: %s at %.1f ps" $off $register $arrival]
        }
        puts [format "CLOCK ARRIVAL MISS: %s, %.1f ps from the mean (limit %.0f), spread %.1f ps (limit %.0f)" \
            $corner $offset $offset_limit $spread $spread_limit]
    }
}

if {$missed} {
    exit 1
}
puts "CLOCK ARRIVAL PASS"
