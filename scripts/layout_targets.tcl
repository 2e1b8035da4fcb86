set slvt_limit 28.0
set utilization_target 53.0
set channel_limit 12.0
set supply_layers {M8 M9}

proc fail {text} {
    puts "LAYOUT TARGETS FAIL: $text"
    exit 1
}

# INPUTS
foreach name {PARTITION PARTITION_NETLIST PARTITION_FLOORPLAN PARTITION_LEF TOP TOP_NETLIST TOP_DEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {PARTITION_NETLIST PARTITION_FLOORPLAN PARTITION_LEF TOP_NETLIST TOP_DEF} {
    if {![file readable $::env($name)]} {
        fail "cannot read $::env($name)"
    }
}
set partition $::env(PARTITION)
set top $::env(TOP)
set missed {}

# SLVT SHARE
# Standard cells by flavour in each final netlist, and the partition once a copy in the
# total.
proc count_cells {path partition} {
    set counts [dict create R 0 L 0 SL 0 copies 0]
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*\S+_ASAP7_75t_(R|L|SL)\s} $line -> flavour]} {
            dict incr counts $flavour
        } elseif {[regexp "^\\s*$partition\\s" $line]} {
            dict incr counts copies
        }
    }
    close $stream
    return $counts
}

proc slvt_share {counts} {
    set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
    if {!$cells} {
        fail "a netlist holds no standard cell"
    }
    expr {100.0 * [dict get $counts SL] / $cells}
}

set partition_cells [count_cells $::env(PARTITION_NETLIST) $partition]
set top_cells [count_cells $::env(TOP_NETLIST) $partition]
set copies [dict get $top_cells copies]
if {!$copies} {
    fail "$::env(TOP_NETLIST) holds no $partition"
}
set all_cells [dict map {flavour count} $top_cells {
    expr {$count + $copies * [dict get $partition_cells $flavour]}
}]
foreach {level counts} [list $partition $partition_cells $top $top_cells all $all_cells] {
    set share [slvt_share $counts]
    puts [format "%s: %d RVT, %d LVT, %d SLVT cells" $level [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
    puts [format "FIGURE slvt_share_%s_pct %.1f" $level $share]
    if {$share > $slvt_limit} {
        lappend missed [format "SLVT share of %s is %.1f%%, over %.0f%%" $level $share $slvt_limit]
    }
}

# STARTING UTILIZATION
# Cells as the floorplan left them (synthesized, with scan flops swapped in) and macros,
# over the core. Taps and fill do not count.
read_db $::env(PARTITION_FLOORPLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
puts [format "FIGURE start_utilization_%s_pct %.2f" $partition $utilization]
if {abs($utilization - $utilization_target) >= 0.5} {
    lappend missed [format "starting utilization of %s is %.2f%%, not %.0f%%" $partition $utilization $utilization_target]
}

# CHANNELS
# The partition's outline from its abstract, and each copy's place from the top's DEF.
# A plain channel lies between two copies stacked one over the other.
set stream [open $::env(PARTITION_LEF)]
set lef [read $stream]
close $stream
if {![regexp "MACRO $partition\\s.*?SIZE (\[0-9.\]+) BY (\[0-9.\]+) ;" $lef -> width height]} {
    fail "$::env(PARTITION_LEF) gives no size for $partition"
}

set stream [open $::env(TOP_DEF)]
set boxes {}
set supply {}
set section ""
set statement ""
while {[gets $stream line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
    if {[regexp {^(COMPONENTS|SPECIALNETS) } $line -> section]} continue
    if {[regexp {^END (COMPONENTS|SPECIALNETS)} $line]} {
        set section ""
        continue
    }
    if {$section eq "COMPONENTS"} {
        append statement " $line"
        if {![string match *\;* $line]} continue
        if {[regexp "^\\s*-\\s+(\\S+)\\s+$partition\\s.*\\+\\s+(?:PLACED|FIXED)\\s+\\(\\s*(-?\\d+)\\s+(-?\\d+)\\s*\\)\\s+(\\S+)" \
                $statement -> instance x y orientation]} {
            if {$orientation ni {N S FN FS}} {
                fail "$instance is turned $orientation"
            }
            set x [expr {double($x) / $units}]
            set y [expr {double($y) / $units}]
            dict set boxes $instance [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
        }
        set statement ""
    } elseif {$section eq "SPECIALNETS"} {
        regexp {^\s*-\s+(\S+)} $line -> net
        foreach {- layer} [regexp -all -inline {(?:ROUTED|NEW) (M\d+)} $line] {
            dict set supply $net $layer 1
        }
    }
}
close $stream
if {[dict size $boxes] != $copies} {
    fail "$::env(TOP_DEF) places [dict size $boxes] copies of $partition, the netlist holds $copies"
}

set channels {}
dict for {lower box} $boxes {
    lassign $box x0 y0 x1 y1
    dict for {upper other} $boxes {
        lassign $other u0 v0 u1 v1
        if {$v0 >= $y1 && min($x1, $u1) > max($x0, $u0)} {
            set gap [expr {$v0 - $y1}]
            puts [format "channel between %s and %s: %.3f um" $lower $upper $gap]
            lappend channels $gap
        }
    }
}
if {![llength $channels]} {
    fail "no two copies of $partition stand one over the other"
}
set widest [tcl::mathfunc::max {*}$channels]
puts [format "FIGURE channel_max_um %.3f" $widest]
if {$widest > $channel_limit} {
    lappend missed [format "a plain channel is %.3f um, over %.0f um" $widest $channel_limit]
}

# SUPPLY LAYERS
# Signal layers are held by sign-off's routing check. What stays here is that the top's
# supply mesh is built on M8 and M9.
if {![dict size $supply]} {
    fail "$::env(TOP_DEF) has no supply wiring"
}
dict for {net layers} $supply {
    puts "$net: [lsort [dict keys $layers]]"
    foreach layer $supply_layers {
        if {![dict exists $layers $layer]} {
            lappend missed "$net has no wire on $layer"
        }
    }
}

# RESULT
foreach text $missed {
    puts "LAYOUT TARGETS MISS: $text"
}
if {[llength $missed]} {
    exit 1
}
puts "LAYOUT TARGETS PASS"
