# One scan flop loses its power pin and one bank its ground pin.
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]] && ![info exists flop]} {
        set flop $inst
    }
    if {[$master isBlock] && ![info exists bank]} {
        set bank $inst
    }
}
[$flop findITerm VDD] disconnect
[$bank findITerm VSS] disconnect
puts "Opened [$flop getName]/VDD and [$bank getName]/VSS"

write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
