# The platform gives M8 and M9 no resistance, and the drop analysis stops on a mesh there.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# PLACEMENT REGIONS
# The regions only steered placement. Repairs after the clock tree size and move a few
# fenced registers just past the edge of their region, which check_placement reports as
# illegal, so the final database drops them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# REPAIR ON EXTRACTED WIRES
# On run R07 sign-off's extraction read four pins on long header wires over the 227 ps slew
# limit, which the global-route estimate had inside it even with 20% in hand. A round of
# repair on extracted wires took that layout from five pins over to one, with no router
# fault, and the final database is written after it.
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# PARTITION PORT BUDGETS
# The top is timed through the partitions' views, which hold each port path's own delay
# inside, so a pin can meet timing here and still take more than its budget outside the
# partition (R11: 7.2 ps more on wr_data[86] of the R0 copy). Each pin whose budget margin
# is under 10 ps gets a maximum delay for the repair, with a slack of that margin less
# 10 ps, and loses it after the repair.
set budget_interp [interp create -safe]
$budget_interp eval {
  set ::budgets {}
  proc get_ports {patterns} { return $patterns }
  proc port_delay {side args} {
    set value [lindex $args end-1]
    set bound [lsearch -inline -regexp $args {^-(max|min)$}]
    foreach name [lindex $args end] {
      lappend ::budgets [list $side $bound $value $name]
    }
  }
  proc set_input_delay {args} { port_delay input {*}$args }
  proc set_output_delay {args} { port_delay output {*}$args }
  proc set_clock_uncertainty {args} {
    if {[lindex $args 0] eq "-setup"} {
      set ::setup_uncertainty [lindex $args 1]
    }
  }
  proc unknown {args} { return "" }
}
set stream [open [file join [file dirname [info script]] ../../constraints/cluster_func.sdc]]
$budget_interp eval [read $stream]
close $stream
set budgets [$budget_interp eval { set ::budgets }]
set uncertainty [$budget_interp eval { set ::setup_uncertainty }]
interp delete $budget_interp

proc pin_budget {budgets direction pin} {
  foreach entry $budgets {
    lassign $entry side bound value pattern
    if {$side eq $direction && $bound eq "-max" && [string match $pattern $pin]} {
      return $value
    }
  }
  return ""
}

proc pin_slack {pin} {
  tcl::mathfunc::min [get_property $pin slack_max_rise] [get_property $pin slack_max_fall]
}

# Early and late clock arrival at a pin, and the view's shortest and longest tree inside.
proc arrival_range {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  list $early $late
}

proc view_tree {library slew kind} {
  set stream [open $library]
  set text [read $stream]
  close $stream
  set at [string first "timing_type : ${kind}_clock_tree_path;" $text [string first {pin("clk")} $text]]
  regexp -start $at {cell_rise\((\w+)\)[^v]*values\("([^"]*)"\)} $text -> template values
  regexp "lu_table_template\\($template\\) \{\[^\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> index
  set index [split $index ,]
  set values [split $values ,]
  set step 0
  while {$step < [llength $index] - 2 && $slew > [lindex $index [expr {$step + 1}]]} {
    incr step
  }
  set low [lindex $index $step]
  set share [expr {($slew - $low) / ([lindex $index [expr {$step + 1}]] - $low)}]
  set first [lindex $values $step]
  expr {$first + $share * ([lindex $values [expr {$step + 1}]] - $first)}
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_budgets.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_budgets.spef
}
set period [get_property [get_clocks clk] period]
set library [lsearch -inline -glob $::env(SLOW_LIB_FILES) */$::env(POOL_PARTITION_CELL)_slow.lib]

# The budgets count from the mean clock arrival over a partition's registers. The
# partition's slow session wrote its mean tree; the view's tree at that session's clock
# slew turns it into an offset from the view's shortest and longest tree. An output's
# required time is that of its latest transition, as flat timing reads it (R12 took the
# latest arrival and the least slack, of either transition, and read an output pin at
# least 19 ps better here than flat).
set stream [open [file join [file dirname $library] $::env(POOL_PARTITION_CELL)_slow_tree.txt]]
set tree [dict create {*}[read $stream]]
close $stream
foreach key {clock_slew_ps early_mean_ps late_mean_ps} {
  if {![dict exists $tree $key]} {
    error "the partition's tree file gives no $key"
  }
}
set early_offset [expr {[dict get $tree early_mean_ps] - [view_tree $library [dict get $tree clock_slew_ps] min]}]
set late_offset [expr {[dict get $tree late_mean_ps] - [view_tree $library [dict get $tree clock_slew_ps] max]}]
puts [format "port budget: mean tree %.1f ps after the shortest, %.1f ps before the longest" \
    $early_offset [expr {-$late_offset}]]
set budget_pins {}
set table [open $::env(REPORTS_DIR)/6_port_budgets.tsv w]
puts $table "pin\tdirection\tbudget_ps\tarrival_ps\tslack_ps\tearly_mean_ps\tlate_mean_ps\tmargin_ps"
foreach instance [get_cells u_cluster*] {
  set name [get_full_name $instance]
  set clock_pin [get_pins $name/clk]
  set slew [get_property $clock_pin slew_max]
  lassign [arrival_range $clock_pin slow] early late
  set early_mean [expr {$early + [view_tree $library $slew min] + $early_offset}]
  set late_mean [expr {$late + [view_tree $library $slew max] + $late_offset}]
  foreach pin [get_pins $name/*] {
    set direction [get_property $pin direction]
    set port [get_property $pin lib_pin_name]
    set budget [pin_budget $budgets $direction $port]
    if {$budget eq "" || [string match scan_en $port] || [string match scan_in* $port]} continue
    set arrival [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    if {$direction eq "input"} {
      set margin [expr {$budget - ($arrival - $late_mean)}]
      set side -to
    } else {
      set required [tcl::mathfunc::min \
          [expr {[get_property $pin arrival_max_rise] + [get_property $pin slack_max_rise]}] \
          [expr {[get_property $pin arrival_max_fall] + [get_property $pin slack_max_fall]}]]
      set margin [expr {$budget - ($early_mean + $period - $uncertainty - $required)}]
      set side -through
    }
    puts $table [join [list [get_full_name $pin] $direction $budget $arrival [pin_slack $pin] \
        $early_mean $late_mean [format %.1f $margin]] \t]
    if {$margin >= 10.0} continue
    set_max_delay 0 $side $pin
    set_max_delay [expr {$margin - 10.0 - [pin_slack $pin]}] $side $pin
    lappend budget_pins [list $side $pin]
    puts [format "port budget: %s margin %.1f ps, slack for the repair %.1f ps" [get_full_name $pin] $margin [pin_slack $pin]]
  }
}

close $table

source $::env(LAYOUT_SETTINGS)
repair_extracted_wires
foreach entry $budget_pins {
  lassign $entry side pin
  puts [format "port budget: %s after the repair, slack %.1f ps" [get_full_name $pin] [pin_slack $pin]]
  unset_path_exceptions $side $pin
}

# PORT BUFFERS
# Every used port keeps a buffer or an inverter between it and the logic. The repair after
# global routing may merge a port's inverter into the gate behind it (R13: cfg_in_valid went
# straight into an AND gate, and sign-off's electrical check failed on it). Where a port has
# lost its buffer, one is put at the port, placed and routed here, after the last repair.
proc is_buffer {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

set unbuffered {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set loads {}
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  if {[$port getIoType] eq "INPUT"} {
    if {![llength $loads] || [string match clk [$port getName]]} continue
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} continue
  } elseif {[$port getIoType] eq "OUTPUT"} {
    if {[llength $drivers] == 1 && ![llength $loads] && [is_buffer [[lindex $drivers 0] getInst]]} continue
  } else {
    continue
  }
  lappend unbuffered $port
}

if {[llength $unbuffered]} {
  set dbu [$block getDbUnitsPerMicron]
  # The fillers are laid again afterwards from the same masters.
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      dict set fillers [[$inst getMaster] getName] 1
    }
  }
  remove_fillers
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
  foreach port $unbuffered {
    set box [$port getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set buffer [insert_buffer -net [[$port getNet] getName] -buffer_cell BUFx4_ASAP7_75t_R \
        -buffer_name port_buffer -net_name port_net -location [list $x $y]]
    puts "port buffer: [$port getName] had none, now [$buffer getName]"
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_port_buffers_drc.rpt -verbose 1
  filler_placement [dict keys $fillers]
  global_connect
  set stream [open $::env(REPORTS_DIR)/6_port_buffers_drc.rpt]
  set faults [regexp -all {violation type:} [read $stream]]
  close $stream
  if {$faults} {
    error "routing the port buffers left $faults router faults"
  }
}
