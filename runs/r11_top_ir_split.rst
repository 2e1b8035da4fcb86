R11: where the top's static drop comes from, and the wider straps
=================================================================

R10 left the top open on its static drop alone: 2.25% on VDD (15.7 mV) and
2.17% on VSS (15.2 mV), against the top's share of 1.75% (12.25 mV). This
record splits that drop into its parts, shows how sign-off's solver feeds a
hardened partition, and gives the fix that was built (commit b88af3d).

Method
------

We read sign-off's ir folder of R10 (``VDD.tcl``, ``VDD.voltage.csv``,
``VDD.current.csv`` and the same for VSS). Its script was run again with one
line added after the analysis, ``write_pg_spice``, which writes the resistor
network that the solver built (803,217 resistors for VDD). Our own solver
(conjugate gradients, with the solver's 1 mOhm links merged) then took that
network, the instance powers and the feed boxes from the same script, and gave
15.740 mV on VDD at the worst node, exactly sign-off's figure. By Tellegen's
theorem the drop at a node is the sum over branches of R x I(actual) x I(1 A
drawn at that node alone), so each branch's share of the worst drop is exact
and the shares add up to the drop. These scripts were run by hand in the build
folder and are not part of the flow.

How the solver feeds a partition
--------------------------------

The M9 pins are fixed at the supply along their whole length (21,774 nodes on
VDD). A partition is one node, at its centre, tied by 1 mOhm to the centre of
each rectangle of its supply pins. The abstract gives each of the 23 M5 straps
of a net three rectangles (the strap and a 24 nm stub at each end), so the node
is tied to 69 points: both ends and the middle of every strap. From the
network::

   R26697 ITermNode_M1_86741_78030 Node_M5_1572_1632 R=1.000000e-03
   R26698 ITermNode_M1_86741_78030 Node_M5_1572_78030 R=1.000000e-03
   R26699 ITermNode_M1_86741_78030 Node_M5_1572_154428 R=1.000000e-03

The whole 89.5 mA of a partition (62.6 mW at 0.7 V) leaves the grid at those
points. On the worst VDD node (south-west partition) 82% of it leaves at the
straps' middle points, 2.97 to 3.65 mA each, and 9% at each end. On the worst
VSS node (north-east partition) 46% leaves at the middle and 44% at the north
ends, next to the die edge. From the current file, the VDD strap at
x = 114.072 um takes 2.6 mA along its last 0.3 um of M5 from the stack above
into the middle point::

   M5,114.0720,78.0300,M5,114.0720,78.3350,2.603e-03
   M5,114.0720,78.0300,M6,114.0720,78.2570,6.931e-04

The partition itself draws its current along the whole length of its straps,
through its own rails. The solver's model puts it at three points a strap, so
the top's grid is judged at the via stacks nearest those points.

Split of the worst drop
-----------------------

================================  ===============  ===============
Part                              VDD, SW (mV)     VSS, NE (mV)
================================  ===============  ===============
M9 wire                           0.00             0.00
M8 to M9 vias                     0.16             0.10
M8 wire                           1.64             1.05
M5 to M8 stack (vias, M6, M7)     7.63             4.64
Partition M5 strap                6.31             9.40
Total (sign-off: 15.74, 15.19)    15.74            15.19
================================  ===============  ===============

The stack and the partition's strap carry 88% of both drops. Both come from the
strap width: at 0.12 um an M5-to-M8 stack on it holds one column of cuts (at
most eight rows, which the M6 pad height allows), and the strap has 3.9 ohm/um.

Less current
------------

Sign-off's power of R10 and R08 by part:

============  ============  ============  ============  ============
Level         Total (mW)    Macros        Clock         Sequential
============  ============  ============  ============  ============
Partition     62.6          55.5          1.55          2.61
Top           335.8         298.6         4.65          14.6
============  ============  ============  ============  ============

The macros are 89% of a partition's power, and their 6 mW a bank is the
statement's assumed figure. Clock power is 2.5% of a partition's, so gating the
valid-plane words or the port registers could not move the drop, and the RTL
was left as frozen.

Wider partition straps
----------------------

The calibrated estimate rebuilds the top's grid on the routed top of R10 with
a partition abstract whose M5 straps are widened about their centres, and
solves it as sign-off does (same feed, same resistances).

==============  ===========  ===========  ==========================================
Strap width     VDD (mV)     VSS (mV)     Note
==============  ===========  ===========  ==========================================
0.120 um        15.7         15.2         R10 as built; equals sign-off
0.216 um        7.67         7.82         chosen
0.240 um        7.37         7.31         not in the M5 width table
0.264 um        7.10         6.89         not in the M5 width table
0.360 um        6.04         5.47         not in the M5 width table
==============  ===========  ===========  ==========================================

The technology's M5 width table allows 0.12, 0.216, 0.312 um and so on. We
chose 0.216 um, the width that the top already uses for its staging SRAM
straps, whose M4-to-M5 bar vias and M5-to-M8 stacks passed DRC in R10. It
leaves 37% of the top's share unused and costs the partition about 90 of its
3,590 M5 tracks. The stacks down to M2 keep three columns, as on 0.12 um straps.

What exists only for the solver
-------------------------------

The top's M8 pairs are centred on the partitions' middle rows, where the solver
draws most of a partition's current. A real partition draws it along the whole
strap, so that centring serves the analysis only. The grid script says so.

Layout with the wider straps
----------------------------

Both levels were laid out again from commit 535d84f, with the wider straps and
the don't-use list kept in the repair after placement. Sign-off was run on
the checks that give the recorded figures, with ``--record``, and separately
on DRC and LVS.

==============================  ==================  ==================
Item                            Partition           Top
==============================  ==================  ==================
Setup, SS (ps)                  +25.1               +9.8
Hold, FF (ps)                   +13.9               +2.7
Static drop, VDD / VSS          0.53% / 0.39%       see below
DRC, LVS                        pass, pass          LVS pass
Router faults                   0                   0
``HB1xp67`` cells               0                   not counted
==============================  ==================  ==================

The top's record run found no whole run of the partition on its GDS, so it
drew the partitions' power as zero. Its drop of 1.03% (VDD) and 1.09% (VSS)
is therefore the top's own cells alone, and its power figure (86.0 mW) leaves
the partitions out. Those figures do not stand for the top. With the
partitions' 62.6 mW each, the estimate gives 7.67 and 7.82 mV; the closure run
measures it.

The project's scripts on this layout passed but for the port budgets: three
partition pins took more than their budget outside (wr_data[86] and
wr_data[65] of the R0 copy by 7.2 and 1.8 ps, scan_out[1] of the R180 copy by
3.0 ps). The top had timed them through the partitions' views and met them.
Two changes followed. The top's final stage now gives each pin under 10 ps
of budget margin a maximum delay for its repair on extracted wires (commit
db20a66), and the partition's chain outputs get 650 ps outside instead of 600
(commit 005fa5c), since a chain end of an east copy runs about 230 um to the
top's scan pins at the west mouth. On this layout, with the repair's final
stage run again and the new budget, the port budgets passed: least setup
margin +15.3 ps (R0), +31.8 (MY), +17.5 (MX), +8.4 (R180), and flat setup
+10.2 ps, hold +12.9 ps. The partition was not laid out again for that check.

Not done
--------

- The split was made for the worst node of each net only.
- The dense-mesh and track-plan candidates were not tried again, since the
  estimate met the share with the wider straps alone.
- The top's DRC was started on this layout and stopped unfinished, to leave the
  cores to the closure run.
