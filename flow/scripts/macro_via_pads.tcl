# MACRO PIN VIAS
# Where a memory's M4 supply pin meets an M5 strap, the grid fills the pin's whole 96 nm
# height with the via's M4 pad. The kit's memories have no layout, so that pad stands
# alone in the GDS, and the kit's deck bars an M4 shape whose height is an even multiple
# of M4's 24 nm width (rule M4.W.3). Each such via is drawn again with its M4 pad cut back
# to its rows of cuts; its cuts and its M5 pad stay as they were. Both levels run this
# after their grid.
set block [ord::get_db_block]
set width [[[ord::get_db_tech] findLayer M4] getWidth]

# The M4 pad's height of a generated via, in database units.
proc pad_height {via} {
  set params [$via getViaParams]
  expr {[$params getNumCutRows] * [$params getYCutSize] \
      + ([$params getNumCutRows] - 1) * [$params getYCutSpacing] \
      + 2 * [$params getYBottomEnclosure]}
}

set trimmed {}
foreach via [$block getVias] {
  if {![$via hasParams]} continue
  set params [$via getViaParams]
  if {[[$params getBottomLayer] getName] ne "M4"} continue
  set height [pad_height $via]
  if {$height % (2 * $width) != 0} continue
  set name [$via getName]_trim
  set new [odb::dbVia_create $block $name]
  $new setViaGenerateRule [$via getViaGenerateRule]
  $params setYBottomEnclosure 0
  $new setViaParams $params
  dict set trimmed [$via getName] $new
  puts [format "macro pin vias: %s has an M4 pad %d nm tall, drawn again as %s (%d nm)" \
      [$via getName] $height $name [pad_height $new]]
}

# Where a strap covers only the end of a pin, the grid places an array of the kit's via
# instead, drawn box by box. Its name gives no pad size, and the other level can hold an
# array of that name with another pad. The GDS merge joins cells of one name, so an
# untrimmed pad in the partition would reach every via stack of that name in the top.
foreach via [$block getVias] {
  if {[$via hasParams] || [$via getBottomLayer] eq "NULL"} continue
  if {[[$via getBottomLayer] getName] ne "M4"} continue
  set cuts {}
  foreach box [$via getBoxes] {
    switch [[$box getTechLayer] getName] {
      M4 {set pad $box}
      V4 {lappend cuts [$box yMin] [$box yMax]}
    }
  }
  set height [expr {[$pad yMax] - [$pad yMin]}]
  if {$height % (2 * $width) != 0} continue
  set low [tcl::mathfunc::min {*}$cuts]
  set high [tcl::mathfunc::max {*}$cuts]
  set name [$via getName]_trim
  set new [odb::dbVia_create $block $name]
  foreach box [$via getBoxes] {
    if {$box eq $pad} {
      odb::dbBox_create $new [$box getTechLayer] [$box xMin] $low [$box xMax] $high
    } else {
      odb::dbBox_create $new [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  dict set trimmed [$via getName] $new
  puts [format "macro pin vias: %s has an M4 pad %d nm tall, drawn again as %s (%d nm)" \
      [$via getName] $height $name [expr {$high - $low}]]
}

set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || ![dict exists $trimmed [$via getName]]} continue
      set point [$box getViaXY]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire [dict get $trimmed [$via getName]] [lindex $point 0] [lindex $point 1] $shape
      incr count
    }
  }
}
puts "macro pin vias: $count drawn again"

# PIN ENDS
# The memory LEF ends each signal pin 24 nm from the supply pin on its row, and a via
# array on the supply pin's end puts an M4 pad there, 24 nm from the signal pin's landing
# wire (M4.S.2, R20). Arrays within 0.3 um of a memory's edge are removed; the straps
# that cross the whole pin join it.
if {[info exists ::env(MACRO_PIN_END_VIAS)] && !$::env(MACRO_PIN_END_VIAS)} {
  set edges {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set near 300
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL" || [$via hasParams] || [$via getBottomLayer] eq "NULL"} continue
        if {[[$via getBottomLayer] getName] ne "M4"} continue
        lassign [$box getViaXY] x y
        foreach edge $edges {
          lassign $edge x0 y0 x1 y1
          if {$y < $y0 || $y > $y1} continue
          if {abs($x - $x0) < $near || abs($x - $x1) < $near} {
            odb::dbSBox_destroy $box
            incr removed
            break
          }
        }
      }
    }
  }
  puts "macro pin vias: $removed arrays at memory pin ends removed"
}
