set started [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
if {[info exists ::env(ECO_SETTINGS)]} {
  source $::env(ECO_SETTINGS)
}

# ROUTED PARASITICS
# The extraction rules hold one model, and every corner reads it.
proc read_routed_parasitics {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/5_4_eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/5_4_eco.spef
  }
  file delete $::env(OBJECTS_DIR)/5_4_eco.spef
}

proc eco_figures {} {
  set figures {}
  foreach corner $::env(CORNERS) {
    dict set figures $corner [list [worst_slack -max -corner $corner] \
      [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner] \
      [total_negative_slack -min -corner $corner]]
  }
  dict set figures limits [list [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  return $figures
}

proc figure_lines {label figures} {
  set lines {}
  foreach corner $::env(CORNERS) {
    lassign [dict get $figures $corner] setup setup_total hold hold_total
    lappend lines [format "%-7s %-5s setup %7.1f ps, TNS %9.1f ps; hold %7.1f ps, TNS %8.1f ps" \
      $label $corner $setup $setup_total $hold $hold_total]
  }
  lassign [dict get $figures limits] slew capacitance fanout
  lappend lines [format "%-7s limits slew %d, capacitance %d, fanout %d pins over" \
    $label $slew $capacitance $fanout]
  return $lines
}

define_process_corner -ext_model_index 0 X
read_routed_parasitics
set before [eco_figures]
set report [figure_lines before $before]
puts [join $report \n]

set misses [expr {[tcl::mathop::+ {*}[dict get $before limits]] > 0}]
foreach corner $::env(CORNERS) {
  lassign [dict get $before $corner] setup - hold
  if {$setup < 0 || $hold < 0} {
    set misses 1
  }
}

# A configuration may hold its routed database as it is and only report, as a frozen
# release must.
set repair [expr {$misses && (![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR))}]
set keep 0

if {$repair} {
  # MARGINS
  # Margins stay small. With 20% of slew and 20 ps of setup in hand, the repairs of R16's
  # partition added 3,450 buffers at global route and lost more than they won.
  set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 5}]
  set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
  set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]

  # STARTING POINT
  # Cells are known by the layout of their master and their place, nets by the pins they
  # join, so that the nets to route again can be found after legalisation. A swap to
  # another threshold voltage keeps the layout, and the wires stay.
  set ::master_layouts {}
  proc cell_state {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $::master_layouts $name]} {
      set shapes [list [$master getWidth] [$master getHeight]]
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            lappend shapes [$mterm getName] [$box getTechLayer] \
              [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        }
      }
      # Implant layers tell the flavours apart and do not bear on routing.
      foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} continue
        lappend shapes $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      dict set ::master_layouts $name $shapes
    }
    list [dict get $::master_layouts $name] {*}[$inst getLocation] [$inst getOrient]
  }

  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    lsort $pins
  }

  # Nets that keep a wire although their pins changed, or a cell on them was resized or
  # moved
  proc touched_nets {block cells nets} {
    set touched {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      set name [$net getName]
      set changed [expr {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]}]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne [cell_state $inst]} {
          set changed 1
        }
      }
      if {$changed} {
        lappend touched $net
      }
    }
    return $touched
  }

  remove_fillers
  set cells {}
  set masters {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  source $::env(FASTROUTE_TCL)
  set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt

  if {[llength [info commands repair_routed_eco]]} {
    # ROUTER'S OWN REPAIR
    # Where the tool settings define it, the router's own repair on extracted wires
    # replaces the stock steps below with rounds of repair, routing and extraction.
    repair_routed_eco $slew_margin $setup_margin $hold_margin
    set rerouted [llength [touched_nets $block $cells $nets]]
  } else {
    # REPAIR
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin

    # LEGALISATION
    # Cells that kept their master and place are locked, so only new, resized and moved
    # cells are legalised.
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
          && [dict get $cells $name] eq [cell_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
      -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }

    # WIRES TO REMOVE
    set touched [touched_nets $block $cells $nets]
    foreach net $touched {
      odb::dbWire_destroy [$net getWire]
    }
    set rerouted [llength $touched]
    global_route -end_incremental

    # DETAILED ROUTE
    # The router can stop on a pin without an access point (DRT-1231), also on nets that
    # were not touched. Their wires are removed too and the route runs again.
    proc route_with_access {block drc_report} {
      for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} return
        set stuck {}
        foreach line [regexp -all -inline -line {^.*DRT-1231.*$} $log] {
          foreach word [regexp -all -inline {[^\s'\"(),]+} $line] {
            set iterm [$block findITerm $word]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
              dict set stuck [[$iterm getNet] getName] [$iterm getNet]
            }
          }
        }
        if {$attempt == 3 || ![dict size $stuck]} {
          error "detailed route of the ECO failed: $message"
        }
        dict for {name net} $stuck {
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
        puts "DRT-1231 on [dict size $stuck] nets ([join [dict keys $stuck]]), routing again"
      }
    }

    proc route_faults {drc_report} {
      set stream [open $drc_report]
      set faults [regexp -all {violation type:} [read $stream]]
      close $stream
      return $faults
    }

    # A call that leaves a few faults is followed by up to two more, each going on from
    # the wires it finds.
    route_with_access $block $drc_report
    for {set round 0} {$round < 2 && [route_faults $drc_report] > 0} {incr round} {
      puts "Detailed routing again: [route_faults $drc_report] faults left"
      route_with_access $block $drc_report
    }
  }

  # FILL
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # CHECKS
  drt::check_drc -output_file $drc_report
  set stream [open $drc_report]
  set faults [regexp -all {violation type:} [read $stream]]
  close $stream
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]

  set added 0
  set changed 0
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} continue
    if {![dict exists $cells $name]} {
      incr added
    } elseif {[dict get $cells $name] ne [cell_state $inst]} {
      incr changed
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr swapped
    }
  }
  set removed 0
  dict for {name state} $cells {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  set lines [list [format "cells added %d, resized or moved %d, swapped in place %d, removed %d; nets routed again %d" \
    $added $changed $swapped $removed $rerouted]]
  lappend lines "router faults $faults, antenna violations $antennas"

  # Extraction stops on shorts, so a route with faults gets no after figures.
  if {!$faults} {
    read_routed_parasitics
    set after [eco_figures]
    set lines [concat [figure_lines after $after] $lines]

    # The result is kept only where nothing got worse: no antenna violation, no more pins
    # over a limit, and no worse setup or hold at any corner where these miss.
    set keep [expr {$antennas == 0
      && [tcl::mathop::+ {*}[dict get $after limits]] <= [tcl::mathop::+ {*}[dict get $before limits]]}]
    foreach corner $::env(CORNERS) {
      lassign [dict get $before $corner] setup - hold
      lassign [dict get $after $corner] new_setup - new_hold
      if {$new_setup < min($setup, 0) || $new_hold < min($hold, 0)} {
        set keep 0
      }
    }
  }
  if {$keep} {
    lappend lines "repair kept"
  } elseif {$faults} {
    lappend lines "router faults left, database unchanged"
  } else {
    lappend lines "repair lost ground, database unchanged"
  }
  puts [join $lines \n]
  lappend report {*}$lines
} else {
  lappend report [expr {$misses ? "repair off in this configuration, database unchanged" \
    : "nothing to repair, database unchanged"}]
}

# Without a kept repair the routed database passes through as the same file.
if {$keep} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
} else {
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
}

lappend report [format "run time %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
set stream [open $::env(REPORTS_DIR)/5_4_eco.rpt w]
puts $stream [join $report \n]
close $stream
