read_db $::env(DATABASE)
write_verilog $::env(NETLIST)

# CHECKED COPY
# The RTL ties the scan outputs low and the stitch drives them from the chains, so the
# copy leaves them out. Cells with supply pins alone (taps, decaps, fill) have no logic
# and are left out too.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set types [lmap mterm [$master getMTerms] { $mterm getSigType }]
        if {![llength [lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
