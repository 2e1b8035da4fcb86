set scripts [file dirname [info script]]

# LAYOUT TOOL SETTINGS
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}

# PARTITIONS
source [file join $scripts pool_partitions.tcl]

# SCAN FLOPS
source [file join $scripts scan_swap.tcl]
