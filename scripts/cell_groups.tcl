proc fail {text} {
    puts "CELL GROUPS FAIL: $text"
    exit 1
}

proc readable {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    foreach path $::env($name) {
        if {![file readable $path]} {
            fail "cannot read $path"
        }
    }
    return $::env($name)
}

# LAYOUT
# The router reads its own database, and OpenROAD reads a DEF with the LEFs.
if {[info exists ::env(DB)]} {
    if {[catch {read_db [readable DB]} message]} {
        fail "cannot read $::env(DB): $message"
    }
} else {
    foreach lef [readable LEFS] {
        if {[catch {read_lef $lef} message]} {
            fail "cannot read $lef: $message"
        }
    }
    if {[catch {read_def [readable DEF]} message]} {
        fail "cannot read $::env(DEF): $message"
    }
}
set db [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    fail "the layout holds no design"
}
set dbu [$block getDbUnitsPerMicron]

proc area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# SYNTHESIZED NETLIST
# Names are compared without backslashes, since the database escapes each bracket and the
# netlist escapes the whole name.
set synthesized [dict create]
set stream [open [readable NETLIST]]
while {[gets $stream line] >= 0} {
    if {![regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> cell name]} continue
    if {$cell in {module macromodule primitive}} continue
    set master [$db findMaster $cell]
    if {$master eq "NULL" || $master eq ""} {
        fail "$cell of $name in the netlist has no LEF master"
    }
    if {[$master isBlock]} continue
    dict set synthesized [string map {\\ {}} $name] $master
}
close $stream
if {![dict size $synthesized]} {
    fail "$::env(NETLIST) holds no standard cell"
}

# NUMBERED CELLS
# Every repair numbers the cells it adds from one counter that runs on across stages.
# Timing-driven global placement repairs first and names its buffers 'rebuffer' as the
# setup repair does later, so a rebuffer numbered below every cell of a later repair is
# taken as the placement's.
set first_later inf
foreach inst [$block getInsts] {
    if {[regexp {^(load_slew|wire|hold|remap)([0-9]+)$} [$inst getName] -> prefix number]} {
        set first_later [expr {min($first_later, $number)}]
    }
}

# GROUPS
set rules {
    hold_buffers {^hold[0-9]+$}
    clock_tree   {^(clkbuf|clock_)}
    port_buffers {^(input|output|port_buffer)[0-9]+$|^scan_(in|out)_\w*buffer}
    repeaters    {^(load_slew|wire|header_repeater)[0-9]+$}
    setup_repair {^remap[0-9]+$}
}
set order {synthesized repeaters hold_buffers clock_tree port_buffers setup_repair other}
foreach group $order {
    dict set cells $group 0
    dict set areas $group 0.0
}
set parts [dict create]
set physical [dict create fill {0 0.0} decap {0 0.0} tap {0 0.0}]
set macros 0
set total 0
set total_area 0.0
set kept [dict create]

proc add {group part cell_area} {
    global cells areas parts
    dict incr cells $group
    dict set areas $group [expr {[dict get $areas $group] + $cell_area}]
    set key [list $group $part]
    if {![dict exists $parts $key]} {
        dict set parts $key [list 0 0.0]
    }
    lassign [dict get $parts $key] count sum
    dict set parts $key [list [incr count] [expr {$sum + $cell_area}]]
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set name [$inst getName]
    set cell_area [area $master]

    # Sign-off counts no fill, decap or tap cells and no macros.
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
        if {[string match -nocase *decap* [$master getName]]} {
            set kind decap
        } elseif {$type eq "CORE_SPACER"} {
            set kind fill
        } else {
            set kind tap
        }
        lassign [dict get $physical $kind] count sum
        dict set physical $kind [list [incr count] [expr {$sum + $cell_area}]]
        continue
    }
    incr total
    set total_area [expr {$total_area + $cell_area}]

    set plain [string map {\\ {}} $name]
    if {[dict exists $synthesized $plain]} {
        dict set kept $plain $master
        add synthesized netlist $cell_area
        continue
    }
    regexp {^[A-Za-z_]*} $name prefix
    set prefix [string trimright $prefix _]
    if {$prefix eq ""} {
        set prefix unnamed
    }
    if {[regexp {^rebuffer([0-9]+)$} $name -> number]} {
        add [expr {$number < $first_later ? "repeaters" : "setup_repair"}] $prefix $cell_area
        continue
    }
    set group other
    foreach {candidate pattern} $rules {
        if {[regexp $pattern $name]} {
            set group $candidate
            break
        }
    }
    if {$group eq "other" && $type in {CORE_TIEHIGH CORE_TIELOW}} {
        set prefix tie
    }
    add $group $prefix $cell_area
}

# SYNTHESIZED CELLS
set netlist_area 0.0
set removed 0
set removed_area 0.0
set resized 0
set kept_before 0.0
set kept_after 0.0
dict for {name master} $synthesized {
    set netlist_area [expr {$netlist_area + [area $master]}]
    if {![dict exists $kept $name]} {
        incr removed
        set removed_area [expr {$removed_area + [area $master]}]
        continue
    }
    set now [dict get $kept $name]
    set kept_before [expr {$kept_before + [area $master]}]
    set kept_after [expr {$kept_after + [area $now]}]
    if {$now ne $master} {
        incr resized
    }
}

# REPORT
puts [format "NETLIST %d cells %.1f um2" [dict size $synthesized] $netlist_area]
puts [format "REMOVED %d cells %.1f um2" $removed $removed_area]
puts [format "RESIZED %d of %d kept cells, %.1f um2 at synthesis, %.1f um2 now" \
    $resized [dict get $cells synthesized] $kept_before $kept_after]
foreach group $order {
    puts [format "GROUP %s %d cells %.1f um2" $group [dict get $cells $group] [dict get $areas $group]]
}
foreach key [lsort [dict keys $parts]] {
    lassign $key group part
    if {$group eq "synthesized"} continue
    lassign [dict get $parts $key] count sum
    puts [format "PART %s %s %d cells %.1f um2" $group $part $count $sum]
}
puts [format "TOTAL %d cells %.3f um2" $total $total_area]
dict for {kind figures} $physical {
    puts [format "PHYSICAL %s %d cells %.1f um2" $kind {*}$figures]
}
puts "MACROS $macros"

# CHECKS
set sum 0
foreach group $order {
    incr sum [dict get $cells $group]
}
if {$sum != $total} {
    fail "the groups hold $sum cells, the layout $total"
}
if {[dict size $synthesized] - $removed != [dict get $cells synthesized]} {
    fail "[dict size $synthesized] synthesized less $removed removed is not [dict get $cells synthesized] kept"
}

# The sign-off report, where given, must count the same cells and area.
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
    set stream [open [readable REPORT]]
    set text [read $stream]
    close $stream
    if {![regexp {"placed_cells":\s*([0-9]+)} $text -> placed]
            || ![regexp {"cell_area_um2":\s*([0-9.]+)} $text -> placed_area]} {
        fail "$::env(REPORT) gives no placed_cells or cell_area_um2"
    }
    if {$placed != $total} {
        fail "sign-off counts $placed cells, the groups $total"
    }
    if {abs($placed_area - $total_area) > 0.01} {
        fail [format "sign-off counts %.3f um2, the groups %.3f um2" $placed_area $total_area]
    }
    puts "SIGNOFF $placed cells [format %.3f $placed_area] um2, as counted"
}
