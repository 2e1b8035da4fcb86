set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}

# SWAP
# Each flop becomes the scan flop of its size and flavour (DFFHQNx2_ASAP7_75t_L to
# SDFHx2_ASAP7_75t_L) under its own name. The database refuses a master swap to a cell
# with more pins, so the scan flop is made anew and wired like the old one. SI stays open
# until the stitch.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regsub {^DFFHQN} $master_name SDFH scan_name]} continue
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "no scan flop $scan_name for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

# CHECK
set left {}
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        lappend left [$inst getName]
    }
}
if {[llength $left]} {
    error "flops without a scan twin: [lrange $left 0 9]"
}
puts "Scan swap: $swapped flops"
