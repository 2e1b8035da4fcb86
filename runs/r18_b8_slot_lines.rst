R18: compact plane arrays in the eight-bank partition
=====================================================

R16 left ``cluster_b8`` 29.2 ps short at sign-off on the valid-plane read of
a lookup, with each bank's 768 plane flops spread over the strip under the row
and the strip 20% over capacity at global route. We tried three ways to keep
each bank's plane array together, first at placement with ``make
CONFIGURATION=b8 cluster-legs`` (legs and a trial global route, as in R15),
each in a work folder of its own at 4 to 6 threads. The third was then laid
out to GDS and timed by sign-off.

Placement trials
----------------

- **R18a, regions under the banks.** A placement script found each bank's
  members: its registers and clock gates, the gates whose outputs feed only
  members (read tree, next-state logic), and the gates whose inputs come only
  from members or from lines of 16 loads or more (the retire read). That is
  3,689 cells and 593 um2 a bank. Each bank got a region from the bank down,
  as wide as the bank and half its pin channel, at 55% density. A first
  version at 72% without the retire read was stopped in its trial route, at
  309,743 overflowed tracks.
- **R18b, the same regions from the bottom of the core up**, so that the
  channel mouths under the banks stayed free.
- **R18c, slot lines per bank, no regions.** The cause is the shared set and
  keep lines: each of the 512 has 24 loads, the same bit of every bank, so the
  placer held the same bit of all banks together. Each bank now registers its
  own copy of the operation's slot fields at edge 4 and decodes its own
  lines (specification, section Eight-bank derivative, Slot lines).

=================================  ========  ========  ========  ========
Worst slack at SS (ps)             R15       R18a      R18b      R18c
=================================  ========  ========  ========  ========
Request, edge 3 to 4               +165.5    +153.4    +89.1     +105.4
Valid-plane read, edge 4 to 5      +62.6     +75.7     +70.1     +65.1
Write, ``wr_`` register to bank    +90.8     +164.0    +194.6    +92.9
Response, edge 5 to 6              +126.8    +11.5     +153.3    +129.8
Retire read                        +67.6     -7.4      +48.1     +65.4
Whole partition                    +56.1     -29.5     -53.3     +65.1
Global-route overflow              2,298     61,608    42,874    338
Die over 100%                      6.5%      36.5%     23.7%     1.7%
=================================  ========  ========  ========  ========

The regions held the planes together, but the other logic and the read and
write wires of the pin channels had to pass through the packed band, and the
retire read, whose word selects reach every bit, then crossed the partition
twice. R18c meets every leg by over 60 ps and overflows a seventh as much as
R15, at 39,671 cells after synthesis against 36,704. We kept it.

.. image:: ../doc/images/cluster_b8_trial_regions.png

.. image:: ../doc/images/cluster_b8_trial_slot_lines.png

The maps show the overflowed gcells of R18a and R18c (red) over the banks
(green).

Layout
------

R18c was laid out to GDS at 8 threads (11 minutes) and timed by sign-off
(``--only slack,electrical``). Chains were ordered by clock gate within each
wedge (commit 673745e). A second layout followed the fix of the grid's via
pads (commit 093f022), which changes the grid and with it the placement.

==============================  ============  ============  ============
Item                            R16           R18d          R18e
==============================  ============  ============  ============
Hold buffers at the clock tree  3,017         712           633
Global-route overflow           3,140         360           338
Setup after global route        +6.1          +31.4         +8.8
Setup, flow, routed (SS)        -47.7         +24.3         -25.1
Setup, sign-off (SS)            -29.2         +35.5         -9.0
Hold, sign-off (FF)             +13.0         +13.6         +12.1
Slew over 227 ps (SS)           64 pins       6 pins        5 pins
Cells                           53,110        49,289        48,952
==============================  ============  ============  ============

R18e's one failing path is again a plane read of bank 1, from its plane
register through the word decode to ``select[6]``. It starts 40 ps late on
its clock, and a hold buffer of 34 ps sits in front of the select register.
Between R18d and R18e only the grid's vias differ, so about 50 ps of the
routed slack is placement noise on this path. The last few ps and the slew
pins are left to the ECO stage on the routed database.
