R07: first whole sign-off run of the top
========================================

The top was laid out again with the reworked grid of commit 5218da9
(eight-row stacks, spine M9, channel and SRAM straps) and with
20% slew margin, and judged by a whole sign-off run with ``--record`` at 12
cores (68 minutes, most of it the design-rule check of 256 windows). The
flow's own view was clean: setup and hold met after routing, 0 router
faults, 7,827 tracks of global-route overflow, mostly on M6 and M7.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4063 s
   FAIL  ir           drop/VDD: 3.7963 % (at most 1.25), 26.6 mV at u_cluster0 (86.741, 242.73)
                      drop/VSS: 3.8687 % (at most 1.25), 27.1 mV at u_cluster3 (312.564, 78.03)
   FAIL  slack        output_setup/func/SS: -0.13593 ns, u_cluster1/scan_out[3] to scan_out[7]; 17 of 1618 endpoints
   FAIL  electrical   slew/func/SS: 4 pins over; worst u_header.stage_east_n[345]$_DFF_P_/D 0.236 ns (at most 0.227)
   FAIL  crossings    16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_cluster3.scan_in[3]
   FAIL  levels       cluster: build/signoff/cluster.s3/report.json says FAIL
   SIGNOFF FAIL pool (not signed off): 24 passed; failed: crossings, ir, slack, electrical, levels

============================  ===========================
Figure                        Value
============================  ===========================
Hold slack, FF                +6.5 ps
Power (workload, TT)          336 mW, 299 mW of it in macros
Placed cells                  41,865
Cell area                     6,004 um2
Clock skew / port skew        36.0 ps / 18.1 ps
Clock slew at TT              41.3 ps
Router faults / DRC           0 / 0
============================  ===========================

Causes and fixes:

- The drop moved from the staging SRAMs to the partitions. Their own passing
  run (R08) now gives each 62.6 mW, which sign-off feeds into the middle of
  their 23 M5 supply pins a net; on R06 that run was missing and the
  partitions counted as 0 mW. The M8 mesh was moved onto the partitions'
  middle rows at a 5.49 um pitch and the M9 pitch halved. An estimate
  calibrated to this run's 26.6 mV gives 12.2 mV (1.74%) for that grid, so
  the item stays open.
- The chain outputs: this layout was built with the 200 ps budget that the
  locked limits do not allow, so its repairs let ``scan_out`` paths run long.
  The next layout is built with 485 ps.
- ``scan_in``'s setup paths are false in the func mode, which makes it an
  asynchronous input to the partitions; the 16 crossings are now listed as
  static scan data.
- ``levels`` read an older partition run folder that had failed on
  ``record`` alone; only the passing run is kept under the sign-off folder.
- Four pins over the slew limit on long header wires, whose global-route
  estimate was inside it even with 20% in hand.
