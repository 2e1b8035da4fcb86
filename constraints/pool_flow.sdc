# Only the flow reads this file, after pool_func.sdc. Sign-off never does.

# SCAN ENABLE
# scan_en is held at 0 in the func mode and at 1 in the shift mode, so sign-off times no
# path from it. At 888 ps it cannot be met: 485 ps outside the pool, a tree to every scan
# flop, and the partitions' own 300 ps budget leave the enable about 100 ps short at each
# partition pin before any wire. The enable settles within one shift cycle (10 ns), so the
# flow gives it 11 cycles of this clock for setup and keeps hold at the launching edge, to
# stop repair from spending cells on it while shift hold is still repaired.
set_multicycle_path -setup 11 -from [get_ports scan_en]
set_multicycle_path -hold 10 -from [get_ports scan_en]
