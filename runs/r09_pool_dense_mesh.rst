R09: top with a dense M8 mesh, stopped in detailed routing
==========================================================

The grid of R09 put the M8 pairs on the partitions' middle rows every 5.49 um
and the M9 pairs every 10.8 um. An estimate of the drop, calibrated to R07's
26.6 mV at the partitions, gave 12.2 mV (VDD) and 12.0 mV (VSS), still over
the 8.75 mV of the limit.

Detailed routing did not converge. R07 reached no fault by its sixth
iteration; R09 went 58,842, 13,360, 6,430, 815, 521, 344, 268, 225, 227
faults and was stopped after 33 minutes. Every M8 pair adds an M5-to-M8 stack
at each M5 strap of its net that it crosses, and each stack's pads take M6
and M7 tracks, which the top's header bus and the wires over the partitions
use. The next run keeps pairs every 10.98 um, still centred on the
partitions, with one more pair along each channel's middle (estimate
15.8 mV, 2.25%).

Figures of the estimate, all on the same routed database with the grid
rebuilt:

====================================================  =========  =========
Grid                                                  VDD (mV)   VSS (mV)
====================================================  =========  =========
R07: pairs every 10.8 um, off the partition middle    26.6       27.1
Pairs centred, every 10.98 um                         18.2       16.8
Pairs centred, every 5.49 um                          13.8       13.1
Pairs centred, every 5.49 um, M9 every 10.8 um        12.2       12.0
Pairs centred, every 4.12 um, M9 every 10.8 um        9.6        10.2
Centred, 10.98 um, M9 10.8 um, channel pair (R10)     15.8       15.2
====================================================  =========  =========
