R19: both derivative levels after the ECO stage
===============================================

R18e's partition (bank slot lines, chains by clock gate, trimmed via pads) went
through the new ECO stage on its routed database (commit 2b76628) and was
signed off in full. The top kept R18e's placement and routing, read the
partition's new views, and ran its final stages again. All of it was built
stage by stage in one work folder at 6 to 8 threads, not from a clean
checkout, so nothing here is recorded.

Partition
---------

The ECO stage found setup -25.1 ps and 5 slew pins on the flow's extraction,
and one round of the router's repair on extracted wires left +5.1 ps and none,
with 7 cells added, 37 resized or moved, 138 nets routed again and no router
fault. Sign-off then passed every check but two:

.. code-block:: text

   SIGNOFF FAIL cluster_b8 (not signed off): 26 passed; failed: goals; open: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: setup_slack_ns=0.021683 hold_slack_ns=0.012586 synth_cells=39663 die_area_um2=36014 power_mw=83.599

========================  ==================  ==================
Item                      R16                 R19
========================  ==================  ==================
Setup, SS (sign-off)      -29.2 ps            +21.7 ps
Hold, FF (sign-off)       +13.0 ps            +12.6 ps
Slew over 227 ps          64 pins             none
DRC, LVS                  passed              passed
Cells synthesized         36,704              39,663
Die                       34,996 um2          36,014 um2
========================  ==================  ==================

The goal miss is new. The outline script sizes the core from the synthesized
cell area at 53% starting utilization, and the slot lines added 2,959 cells,
so the die grew past the locked 35,000 um2 instead of holding the frozen
outline. The outline must be held at its frozen size, and the partition laid
out again.

Top
---

The top's ECO stage ran 42 minutes on the top's routed database and was
stopped. After 18 rounds it had taken the slew pins from 134 to 49 on the
flow's extraction, but its setup target chased chain outputs at -41.6 ps that
the flow's view-based timing reads about 40 ps worse than sign-off. The final
stages then ran without it (``ECO_REPAIR=0``). Sign-off ran slack,
electrical and LVS only:

.. code-block:: text

   SIGNOFF FAIL pool_b8 (not signed off): 1 passed; failed: slack; open: electrical
   figures: setup_slack_ns=0.000955 hold_slack_ns=0.01091

- Setup meets (+1.0 ps) with the reset input ungated, and the minimum period
  from the partition's view meets too; slack fails only on the pending row
  for that period, which now matches nothing and was removed.
- 85 pins over the slew limit at SS remain (worst 402 ps), on long repair
  nets in the spine.
- LVS passes with no short.

R18e's top, with the same placement and routing and the partition's views
from before its ECO, also ran DRC: M4.AUX.3, M4.S.1 and M4.W.3 are gone, and
46 M4.S.2 markers remain, all inside the north-east partition beside bank 7's
supply pins at x 319.8 um. There a signal wire ends 24 nm from the end of the
M4 pad of the grid's via array, which the technology LEF's end-of-line rule
allows and the deck does not. The partition's own sampled DRC did not reach
that place.

Flat timing over both levels with their sign-off SPEF: setup -19.6 ps (func, SS), hold +3.1 ps (FF), shift setup +6.06 ns. Not run on R19: the top's DRC, mutants, coverage and the rest of its checks,
and the project scripts other than those named in the run table.
