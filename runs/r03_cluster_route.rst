R03: partition clock tree, routing and first sign-off
=====================================================

The partition went from placement to GDS in three runs. Timing after routing is
the flow's extraction read per corner; the sign-off figures are from its own
run.

The first tree took the six bank clock pins off the net and hung each on the
nearest ungated leaf, as a closing note suggests. Near the banks every leaf sits
under a plane clock gate, so the banks were clocked 275 ps late and hold repair
put in 5,270 buffers. Left on the net, the tree builder already gives each bank
a buffer of its own, balanced with the registers (303 to 317 ps against 300 to
321 ps), so the hook now only checks that.

The first sign-off run failed on a bench that did not build (the configuration
lacked the top's memory models), on ``electrical`` (``scan_out[0]`` met a flop
with no buffer) and, once the bench ran, on static drop:

.. code-block:: text

   fail drop/VDD: 1.2707 % (at most 1.25), 8.89 mV at rebuffer1785 (113.994, 143.91)
   fail drop/VSS: 1.8813 % (at most 1.25), 13.2 mV at rebuffer1861 (67.392, 142.56)

The worst cells stand in the top rows of the pin channels, where the write bus
drivers sit, fed from one end of their rails only; in one channel the regular
strap lay in the bank halo with no vias. The grid script now adds an M5 pair at
each end of those rows, and the stitch puts a buffer at every scan output.

The tree was then rebuilt in SLVT, which cut its depth from 11 to 8 levels:

==================  =====  ============  ===============  =======
Tree                Depth  Latency (ps)  Spread (ps)      Buffers
==================  =====  ============  ===============  =======
BUFx12 LVT          11     357 to 380    75               403
BUFx12 SLVT         8      249 to 274    58               362
==================  =====  ============  ===============  =======

==========================  ==========  =========  ================================
Stage (final run)           Setup (SS)  Hold (FF)  Other
==========================  ==========  =========  ================================
placement                   +64.9 ps    +3.9 ps    33,713 cells
tree and repair             +36.5 ps    +15.0 ps   1,018 hold buffers
global route                +28.8 ps    +15 ps     no edge over real capacity
routed, extracted           +26.6 ps    +13.9 ps   0 router violations
==========================  ==========  =========  ================================

The port registers arrive within 15.0 ps of their mean at SS (231 to 252 ps)
and 11.1 ps at FF. The routed partition has 36,345 cells, 2,393 hold buffers,
5.3% SLVT and 56% utilization. The worst setup path is a scan input; the worst
functional path has +51 ps. Bank paths rest on the macro's typical view with a
10% derate, so they are estimates.
