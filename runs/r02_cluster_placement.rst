R02: partition placement, congestion and the write bus
======================================================

The first placement of the partition (8 banks at the time) missed by 98 ps, and
a trial global route put 32% of the die over capacity. Every run used the func
SDC with ``scan_en`` free, SS for setup, FF for hold, placement parasitics and
ideal clocks.

The worst paths and the congestion map gave four causes:

- The scan chains were cut from one snake, so most chain ends lay mid-die,
  about 200 um from the scan pins (``scan_out[2]``, -97.7 ps).
- Each bank read bit fanned out to eight places along the spine edge, because
  the pins were ordered port by port, which filled the strip east of the banks
  with vertical wires.
- The 128-bit write bus to every bank crossed the back-to-back bank pairs,
  where only M5 is free.
- The channel mouths carried the read wires of each pair and cells as well.

We stitched the chains out and back from the scan-pin corner, ordered the pins
bit by bit (equal bits of the eight ports together), added a routing strip above
the bank row, put soft blockages at the channel mouths and doubled the M5 strap
pitch to 10.8 um. A design-wide 227 ps transition limit followed from a 1 ns
slew at a bank's ``wd_in``, since the macro's tables end there.

===========================================  ========  ==========  ===============
Run                                          WNS (ps)  Overflow    Die over 100%
===========================================  ========  ==========  ===============
first placement                              -97.7     45,197      32%
chains and reset budget                      -24.9     45,197      32%
pins bit by bit                              +8.9      36,319      26.8%
routing strip 6.48 um                        -0.0      10,528      11.9%
channel blockages, strap pitch 10.8 um       -50.4     5,095       8.3%
transition limit 227 ps                      +35.4     6,142       5.2%
strip 8.64 um, placement repair              +58.5     1,452       3.5%
6 banks, current RTL                         +106.1    71          1.4%
===========================================  ========  ==========  ===============

The last row is the partition as committed (core 172.4 x 143.1 um at 53.0%,
34,030 placed cells, SLVT 3.1%, hold +5.3 ps). Not checked at this stage: the
clock tree, routing, IR drop. The strip, blockage and strap fixes were judged at
8 banks, and only their final state was run at 6.
