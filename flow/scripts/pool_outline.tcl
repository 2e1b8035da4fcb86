set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set master [$db findMaster $::env(POOL_PARTITION_CELL)]
if {$master eq "NULL"} {
  error "no abstract of the cluster partition is loaded"
}
set partition_width [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]

proc on_grid {value offset pitch} {
  set steps [expr {($value - $offset) / $pitch}]
  expr {abs($steps - round($steps)) < 1e-4}
}

# SPINE
# The spine is at least 50 um wide and a whole number of sites. The mirrored copies then
# keep their M1 and M3 pins on the top's tracks (0.036 um pitch, 0.009 um offset) only if
# the two partitions and the spine together measure an odd number of half pitches.
set spine_least 50.0
set spine [expr {ceil($spine_least / $site_width) * $site_width}]
for {set step 0} {![on_grid [expr {2 * $partition_width + $spine}] 0.018 0.036]} {incr step} {
  if {$step == 4} {
    error "no spine width puts the mirrored copies on track; the partition is not a whole number of sites wide"
  }
  set spine [expr {$spine + $site_width}]
}

# CHANNEL
# M2 tracks repeat with the rows (0.27 um) and M4 tracks every 0.048 um, so a copy in R0
# keeps its pins on track at multiples of 2.16 um, and an MX copy when its top edge lies
# 1.08 um past one. The south copies stand on the lowest such place, the north copies on
# the highest that leaves a channel of at most 12 um.
set channel_most 12.0
set south 0.0
for {set step 0} {![on_grid [expr {$south + $partition_height}] 1.08 2.16]} {incr step} {
  if {$step == 8} {
    error "no place puts an MX copy on track; the partition is not a whole number of rows high"
  }
  set south [expr {$south + $row_height}]
}
set north [expr {floor(($south + $partition_height + $channel_most) / 2.16) * 2.16}]
set channel [expr {$north - $south - $partition_height}]
if {$channel < 10.0} {
  error "a channel of [format %.3f $channel] um leaves no room for the channel registers"
}

# OUTLINE
# Two partitions and the spine across, two partitions and the channel up and down. The
# core fills the die, since the partitions reach its edges.
set die_width [expr {2 * $partition_width + $spine}]
set die_height [expr {$north + $partition_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts [format "Outline: partition %.3f x %.3f um, spine %.3f um, channel %.3f um, die %.3f x %.3f um" \
  $partition_width $partition_height $spine $channel $die_width $die_height]
