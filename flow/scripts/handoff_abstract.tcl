proc fail {text} {
    puts "HANDOFF FAIL: $text"
    exit 1
}

# INPUTS
foreach name {VIEW_CELL TECH_LEF VIEW_LEF VIEW_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set cell $::env(VIEW_CELL)
foreach file [concat $::env(TECH_LEF) $::env(VIEW_LEF) $::env(VIEW_LIBS)] {
    if {![file readable $file] || [file size $file] == 0} {
        fail "cannot read $file"
    }
}

# ABSTRACT
set lef [file tail $::env(VIEW_LEF)]
foreach file [list $::env(TECH_LEF) $::env(VIEW_LEF)] {
    if {[catch {read_lef $file} error]} {
        fail "cannot read [file tail $file]: $error"
    }
}
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
    fail "$lef has no macro $cell"
}
if {[$master getType] ne "BLOCK"} {
    fail "$lef gives $cell the class [$master getType], not BLOCK"
}
set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $microns}]
set height [expr {double([$master getHeight]) / $microns}]
if {$width <= 0 || $height <= 0} {
    fail "$lef gives $cell no size"
}

set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {![llength [$mterm getMPins]]} {
        fail "pin [$mterm getName] of $cell has no shape in $lef"
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies [$mterm getName] [$mterm getSigType]
    } else {
        dict set signals [$mterm getName] 1
    }
}
if {![dict size $signals]} {
    fail "$cell has no signal pin in $lef"
}
foreach type {POWER GROUND} {
    if {$type ni [dict values $supplies]} {
        fail "$cell has no [string tolower $type] pin in $lef"
    }
}
set obstructions [$master getObstructions]
if {![llength $obstructions]} {
    fail "$cell has no obstruction in $lef"
}
set blocked [lsort -unique [lmap box $obstructions {[$box getTechLayer] getName}]]
puts [format "HANDOFF LEF %s: %s %.3f x %.3f um, %d signal pins, supply pins %s, %d obstructions on %s" \
    $lef $cell $width $height [dict size $signals] [dict keys $supplies] [llength $obstructions] $blocked]

# TIMING VIEWS
# Every corner has a library of its own named after its file, all with the same cell.
foreach file $::env(VIEW_LIBS) {
    set view [file tail $file]
    set known [lmap library [get_libs -quiet *] {get_name $library}]
    if {[catch {read_liberty $file} error]} {
        fail "cannot read $view: $error"
    }
    set library [file rootname $view]
    if {$library in $known || [get_libs -quiet $library] eq ""} {
        fail "$view does not hold a new library $library"
    }
    set lib_cell [get_lib_cells -quiet $library/$cell]
    if {$lib_cell eq ""} {
        fail "$view has no cell $cell"
    }

    # Bus ports are listed next to their bits, and only the bits match LEF pins.
    set bits {}
    foreach pin [get_lib_pins $library/$cell/*] {
        if {![$pin is_bus] && ![$pin is_bundle]} {
            dict set bits [get_name $pin] 1
        }
    }
    set unmatched {}
    foreach name [dict keys $signals] {
        if {![dict exists $bits $name]} {
            lappend unmatched $name
        }
    }
    if {[llength $unmatched]} {
        fail "$view lacks [llength $unmatched] pins of $lef, such as [lrange $unmatched 0 4]"
    }
    set extra {}
    foreach name [dict keys $bits] {
        if {![dict exists $signals $name]} {
            lappend extra $name
        }
    }
    if {[llength $extra]} {
        fail "$view has [llength $extra] pins that $lef lacks, such as [lrange $extra 0 4]"
    }

    # The clock tree arcs have no start pin, so only the arcs of the three roles below are
    # named.
    set arcs [concat {*}[get_timing_edges -of_objects $lib_cell]]
    set roles {}
    set example {}
    foreach arc $arcs {
        set role [$arc role]
        dict incr roles $role
        if {$role in {{Reg Clk to Q} setup hold} && ![dict exists $example $role]} {
            dict set example $role "[get_name [$arc from]] -> [get_name [$arc to]]"
        }
    }
    foreach role {{Reg Clk to Q} setup hold} {
        if {![dict exists $roles $role]} {
            fail "$view has no $role arc"
        }
    }
    puts [format "HANDOFF LIBERTY %s: %s with the %d pins of the LEF, %d arcs (%d clock to output such as %s, %d setup such as %s, %d hold)" \
        $view [get_full_name $lib_cell] [dict size $bits] [llength $arcs] \
        [dict get $roles {Reg Clk to Q}] [dict get $example {Reg Clk to Q}] \
        [dict get $roles setup] [dict get $example setup] [dict get $roles hold]]
}
