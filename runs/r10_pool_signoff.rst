R10: top closed in timing, open on the static drop
==================================================

The top was laid out with the grid of R09's record (M8 pairs centred on the
partitions every 10.98 um, one pair along each channel, M9 every 10.8 um),
the locked 485 ps scan budgets with ``scan_in``'s setup paths false in the
func mode, and a round of the router's repair on extracted wires before the
final database. It was judged by a whole sign-off run with ``--record`` at 12
cores.

==========================================  ===============================
Stage                                       Result
==========================================  ===============================
Placement, after repair (SS, ideal)         +74.8 ps
Detailed route                              0 faults
Extracted, before the repair                setup +9.1 ps, hold +12.0 ps,
                                            7 pins at or over a limit
Extracted, after one round                  setup +9.1 ps, 0 pins over
Sign-off slack and electrical               all 36 and 13 items pass
Sign-off static drop                        VDD 2.25% (15.7 mV), VSS 2.17%
                                            (15.2 mV), limit 1.25%
==========================================  ===============================

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 359 s
   PASS  slack        36 of 36 items passed, 364 s
   OPEN  ir           0 of 2 items passed, 1137 s
           fail drop/VDD: 2.2493 % (at most 1.25), 15.7 mV at u_cluster2 (86.741, 78.03)
           fail drop/VSS: 2.1701 % (at most 1.25), 15.2 mV at u_cluster1 (312.564, 242.73)

The drop matches the estimate of R09's record (15.8 and 15.2 mV), which was
calibrated on R07. The worst points are the partitions' middle rows, where
sign-off feeds each partition's 62.6 mW. The denser mesh that the estimate
put at 9.6 to 12.2 mV would not route (R09).

The project's scripts on this layout, with the partition of R08:

==========================================  ===============================
Script                                      Result
==========================================  ===============================
Flat timing                                 setup +26.5 ps (func SS), hold
                                            +12.1 ps (FF); shift setup
                                            +6.21 ns
Clock arrival at port registers             22.3 ps from the mean, spread
                                            33.8 ps (SS); 25.0 and 39.5 ps
                                            (FF)
Partition port budgets                      met in all four placements;
                                            least margin +6.5 ps setup
                                            (MX, ``ret_free_valid``),
                                            +26.3 ps hold
Scan shift, routed netlists                 20 chains, 32,947 flops, 0
                                            errors
==========================================  ===============================

The run's last line:

.. code-block:: text

   SIGNOFF OPEN pool (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

DRC, LVS, routing, levels (with R08), mutants, coverage (lines 100%, branches
99.6%) and gate-level simulation pass. Other figures: 41,920 placed cells,
6,049 um2 of cells, 336 mW at TT on the workload (299 mW of it in the
partitions and SRAMs), clock skew 24.8 ps, port skew 9.6 ps, clock slew
46.7 ps at TT, 3 exceptions covering 20 endpoints. ``runs/signoff.csv`` holds
its figures.
