R15: bank arrangement of the eight-bank partition
=================================================

The derivative's partition (``cluster_b8``, 36,704 cells at synthesis) was
placed in two arrangements of its eight banks, each through the flow's
placement with scan flops, clock gates, 5% OCV and the setup uncertainty in,
ideal clocks and placement parasitics. ``make CONFIGURATION=b8 cluster-legs``
reports the worst path of each leg and a trial global route on the placed
database; ``CLUSTER_BANK_ROWS=2`` with a work folder of its own gives the
second arrangement. Both runs are at commit 024f44b with the trial scripts
added.

- One row of four pairs along the outer edge, as at six banks: core 219.78 x
  147.96 um at 52.9%.
- Banks two high, two pairs in each row, each pin channel serving two pairs:
  core 124.90 x 260.01 um at 53.0%.

The legs, from the register that launches to the one that captures:

==================================  ===============  ===============
Worst slack at SS (ps)              One row          Two high
==================================  ===============  ===============
Request, edge 3 to 4                +165.5           +166.3
Valid-plane read, edge 4 to 5       +62.6            n/a
Write, ``wr_`` register to bank     +90.8 (bank 0)   +132.1 (bank 5)
Response, edge 5 to 6               +126.8           +113.2
Retire read                         +67.6            n/a
Whole partition                     +56.1            +55.2
Global-route overflow               2,298            13,715
Die over 100%                       6.5%             10.5%
Overflowed gcells over banks        6                45
Overflowed gcells in pin channels   3                413
Overflowed gcells elsewhere         1,730            4,849
==================================  ===============  ===============

The plane and retire legs were added to the report after the two-high run,
which was not repeated. The worst path of the one-row partition is
``scan_out[3]`` against its 211 ps inside the partition, and the next ones are
responses gated by reset; none of the three legs of the plan binds.

.. image:: ../doc/images/cluster_b8_trial_one_row.png

.. image:: ../doc/images/cluster_b8_trial_two_high.png

The maps show the overflowed gcells (red) over the banks (green), north up,
one row first. In one row the overflow is thin vertical streaks in the strip
under the row, where the write bus and the read wires of each pair turn toward
the spine edge, and a patch in the routing strip above the bank nearest the
spine. Two high, the pin channels carry twice the wires, and their mouths and
the corner east of the lower row overflow.

We chose one row of four pairs. It meets every leg with over 60 ps at
placement, overflows a sixth as much, and keeps the partition 158 um high, so
that the top keeps its 494 x 328 um outline and its response wires of
release 1.0's length. Two high would make the partition 127 x 270 um and the
top about 304 x 552 um, with the far response merge 110 um further from each
end of the spine.

A third run tried regions that held each bank's table logic (its valid
planes, request, grant and select registers, and the logic that only that
bank's registers need, about 3,690 cells and 593 um2 a bank) in the rows under
its own bank, to shorten the valid-plane read. The plane leg improved to
+94.9 ps, but the retire read fell to +44.1 ps, and the overflow rose to
48,426 with 26% of the die over 100%, because every wire between a bank's
column and the spine edge then crossed the other columns. The region script
was not kept.

.. image:: ../doc/images/cluster_b8_trial_regions.png
