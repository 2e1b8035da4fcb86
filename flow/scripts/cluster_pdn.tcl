# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELLS
# The M5 straps reach the die edge and are the partition's supply pins. Each one takes a
# via stack to M2 in every row, which blocks M3 and M4 beside it, so they stand 10.8 um
# apart to leave the horizontal tracks that the partition needs.
# The straps are 0.216 um wide, the next width in M5's width table after 0.12 um, so that
# the top's via stacks hold two columns of cuts on them. On 0.12 um straps the top's drop
# reached 2.25%, half of it in those stacks and a third along the straps (run R11).
# The stacks down to M2 keep the three columns that 0.12 um straps gave them.
set strap_width 0.216
set strap_spacing 0.072
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch 10.8 \
    -offset 0.3 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns 3

# CHANNEL AND EDGE STRAPS
# The regular straps can leave the rows of a pin channel, or those along the spine edge,
# fed from one end over up to 11 um of thin rail. The write bus drivers crowd the top of
# each channel, and there the static drop reached 1.9%. A pair is added at each end of
# such rows where no regular strap stands within 2.5 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set halo $::env(MACRO_ROWS_HALO_X)

set edges {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend edges [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
set edges [lsort -real -index 0 $edges]

# Rows between two banks, and those east of the bank row, as spans in um.
set spans {}
for {set index 1} {$index < [llength $edges]} {incr index} {
    set left [expr {[lindex $edges [expr {$index - 1}] 1] + $halo}]
    set right [expr {[lindex $edges $index 0] - $halo}]
    if {$right - $left > 1.0} {
        lappend spans [list $left $right]
    }
}
lappend spans [list [expr {[lindex $edges end 1] + $halo}] $core_right]

# A regular strap serves a span only if the whole pair stands over its rows.
set pair [expr {2 * $strap_width + $strap_spacing}]
set regular {}
for {set x [expr {$core_left + 0.3}]} {$x < $core_right - $pair} {set x [expr {$x + 10.8}]} {
    lappend regular $x
}
proc served {regular low high} {
    foreach x $regular {
        if {$x >= $low && $x <= $high} {
            return 1
        }
    }
    return 0
}

# A new pair keeps 0.2 um from the row end, or from a regular pair that stands over it.
foreach span $spans {
    lassign $span left right
    set added {}
    if {![served $regular $left [expr {$left + 2.5}]]} {
        set x [expr {$left + 0.2}]
        foreach strap $regular {
            if {$strap < $x + $pair + 0.1 && $strap + $pair > $left - 0.1} {
                set x [expr {$strap + $pair + 0.2}]
            }
        }
        lappend added $x
    }
    if {![served $regular [expr {$right - 2.5 - $pair}] [expr {$right - $pair}]]} {
        set x [expr {$right - 0.2 - $pair}]
        foreach strap $regular {
            if {$strap < $right + 0.1 && $strap + $pair > $x - 0.1} {
                set x [expr {$strap - 0.2 - $pair}]
            }
        }
        lappend added $x
    }
    foreach x $added {
        add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch 10.8 \
            -offset [format %.3f [expr {$x - $core_left}]] -number_of_straps 1 -extend_to_boundary
    }
}

# BANKS
define_pdn_grid -name banks -voltage_domains CORE -macro -orient {R0 MY} \
    -halo {1.0 1.0 1.0 1.0} -cells fakeram_256x128
add_pdn_connect -grid banks -layers {M4 M5}
