source [file join [file dirname [info script]] clock_arrival.tcl]

# Mean clock arrival inside the partition, as its timing view of one corner gives it at a
# clock pin slew: midway between the earliest and the latest register.
proc view_insertion {library slew} {
  set stream [open $library]
  set text [read $stream]
  close $stream
  set pin [string first {pin("clk")} $text]
  set times {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text $pin]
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
    lappend times [expr {$first + $share * ([lindex $values [expr {$step + 1}]] - $first)}]
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

# Clock pins of the top registers that a functional partition pin reaches or is reached
# from. Scan is held off in the func mode, so its pins are left out, and so are the clock
# gates whose enables the partitions' outputs reach.
proc interface_registers {} {
  set inputs [get_pins {u_cluster*/req_* u_cluster*/wr_* u_cluster*/ret_valid u_cluster*/ret_bank* u_cluster*/ret_word* u_cluster*/ret_plane* u_cluster*/rst_n}]
  set outputs [get_pins {u_cluster*/rsp_* u_cluster*/ret_free*}]
  set cells {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanout -from $outputs -endpoints_only] {
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  set pins {}
  foreach name [dict keys $cells] {
    set clock_pin [get_pins -quiet $name/CLK]
    if {[llength $clock_pin] && [string match SDFH* [get_property [get_cells $name] ref_name]]} {
      lappend pins $clock_pin
    }
  }
  return $pins
}

# Partition registers less the middle of the interface registers' range, at each corner.
# The partitions' port registers outnumber the top's, so their mean all but sets the mean
# that the 40 ps window counts from, and the top's range is best centred on it.
proc clock_gaps {} {
  set partition_pin [get_pins u_cluster0/clk]
  set libraries [dict create \
    slow [lsearch -inline -glob $::env(SLOW_LIB_FILES) */$::env(POOL_PARTITION_CELL)_slow.lib] \
    fast [lsearch -inline -glob $::env(FAST_LIB_FILES) */$::env(POOL_PARTITION_CELL)_fast.lib]]
  set result {}
  foreach corner {slow fast} {
    set slew [get_property $partition_pin slew_max]
    set partition [expr {[clock_arrival $partition_pin $corner] \
      + [view_insertion [dict get $libraries $corner] $slew]}]
    lassign [arrival_spread $::interface_pins $corner] mean earliest latest
    dict set result $corner [expr {$partition - ($earliest + $latest) / 2.0}]
  }
  return $result
}

proc worst_gap {gaps} {
  tcl::mathfunc::max {*}[lmap value [dict values $gaps] { expr {abs($value)} }]
}

proc clock_cell {pattern} {
  set cells [get_cells $pattern]
  if {[llength $cells] != 1} {
    error "expected one clock cell $pattern, found [llength $cells]"
  }
  return [sta::sta_to_db_inst $cells]
}

proc delay_cells {root} {
  set cells {}
  set inst $root
  while 1 {
    set driver NULL
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match clock_delay* [$driver getName]]} break
    lappend cells $driver
    set inst $driver
  }
  return $cells
}

# Sets the delay line to k cells: before the register root for k > 0, before the
# partition root for k < 0. Cells are added at the divergence end and taken from there.
proc set_delay_line {k} {
  set held [get_cells clock_*]
  foreach cell $held {
    unset_dont_touch $cell
  }
  set roots [dict create registers [clock_cell clock_registers*] partitions [clock_cell clock_partitions*]]
  set want [dict create registers [expr {max($k, 0)}] partitions [expr {max(-$k, 0)}]]
  set cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0]
  dict for {side root} $roots {
    set line [delay_cells $root]
    set head [expr {[llength $line] ? [lindex $line end] : $root}]
    while {[llength $line] < [dict get $want $side]} {
      set box [$head getBBox]
      set new [insert_buffer -buffer_cell $cell -load_pins [get_pins "[$head getName]/A"] \
        -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
        -buffer_name clock_delay -net_name clock_delay]
      set head [sta::sta_to_db_inst $new]
      lappend line $head
    }
    while {[llength $line] > [dict get $want $side]} {
      set head [lindex $line end]
      set line [lrange $line 0 end-1]
      set input [[$head findITerm A] getNet]
      set output [[$head findITerm Y] getNet]
      set loads {}
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      odb::dbInst_destroy $head
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbNet_destroy $output
    }
  }
  foreach cell [get_cells clock_*] {
    set_dont_touch $cell
  }
}

# Moves the delay line a cell at a time while the worse corner comes closer. The refresh
# command places the changed cells and brings the parasitics up to date.
proc balance_delay_line {refresh} {
  set k [expr {[llength [delay_cells [clock_cell clock_registers*]]] \
    - [llength [delay_cells [clock_cell clock_partitions*]]]}]
  set gap [clock_gaps]
  set step [expr {[dict get $gap slow] > 0 ? 1 : -1}]
  while 1 {
    set_delay_line [expr {$k + $step}]
    uplevel #0 $refresh
    set next [clock_gaps]
    if {[worst_gap $next] >= [worst_gap $gap]} {
      set_delay_line $k
      uplevel #0 $refresh
      break
    }
    set k [expr {$k + $step}]
    set gap $next
    if {abs($k) > 40} {
      error "the delay line passed 40 cells without evening out the branches"
    }
  }
  return [list $k $gap]
}
