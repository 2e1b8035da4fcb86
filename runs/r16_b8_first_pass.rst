R16: first full pass of the eight-bank derivative
=================================================

Both derivative levels were laid out to GDS at commit 1505af7, with the
release's flow scripts and settings and the one-row arrangement of R15, and
then went through sign-off and the project scripts (``make
CONFIGURATION=b8`` with the flow's default 6 threads for the partition; the
top ran at 6 threads on a copy of the partition's views). The design, the
constraints and the layout scripts that the runs read are those of commit
8c6d297, which changed only how the cell names are spelled in the RTL; the
synthesized netlists are the same byte for byte. The partition was laid out
three times:

- at 8 threads, then at the default 6: the final DEFs are identical
  (SHA-1 556ef86), so the top's run on the first views stands;
- once with the repairs keeping 20% of slew and 20 ps of setup in hand, as
  the top's do. That run added 3,450 buffers at global route, overflowed
  28,354 before rerouting, and ended at -147.3 ps setup (SS) and -17.4 ps
  (FF) with 117 slew misses, so the setting was dropped.

The top's first sign-off run was stopped during DRC, at 6 jobs, and run
again whole at 10. Its checks up to then had given the same items, apart
from the mutant check, which could not run on the testbench of that hour
(the bank-fill run's watchdog was still too short at 8 banks). The verdicts
below are those of the partition's run and the top's second run.

Verdicts
--------

.. code-block:: text

   SIGNOFF FAIL cluster_b8 (not signed off): 25 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL pool_b8 (not signed off): 24 passed; failed: drc; open: lvs, slack, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

Results
-------

==============================  ==========================  ======================================
Item                            ``cluster_b8``              ``pool_b8``
==============================  ==========================  ======================================
Die                             221.94 x 157.68 um          493.94 x 328.32 um
Cells at synthesis              36,704                      23,448
Cells placed (sign-off)         53,110                      45,224
Setup, SS (sign-off)            -29.2 ps, 48 endpoints      -13.1 ps, 6 endpoints
Hold, FF (sign-off)             +13.0 ps                    +10.6 ps
Slew over 227 ps, SS            64 pins                     41 pins
Static drop, VDD / VSS          0.47% / 0.39%               1.16% / 1.36%
Power                           83.4 mW                     423.3 mW with the partitions
DRC                             passed (74 of 368 windows)  failed, 4 rules on M4 (330 of 1,650)
LVS                             passed                      1 short
==============================  ==========================  ======================================

Sign-off's own figures name the worst paths:

.. code-block:: text

   cluster_b8  setup/func/SS: -0.029172 ns, bank[0].table_bank.index[7]$_DFF_P_/QN to bank[0].table_bank.select[1]$_SDFF_PP0_/D; 48 of 16598 endpoints miss
   cluster_b8  slew/func/SS: 64 pins over; worst rebuffer18979/A 0.4461 ns (at most 0.227)
   pool_b8     setup/func/SS: -0.013118 ns, rst_n to u_input_north.request[50]$_SDFF_PP0_/D; 6 of 19651 endpoints miss
   pool_b8     min_period/func/SS: -0.047736 ns, u_cluster0/clk; 4 of 4 endpoints miss
   pool_b8     lvs shorts: 1 shorts: VDD to VSS to _00011_ to _00034_ (the database has no metal on M4 at 0.300 164.130 um)

The project scripts on the same runs:

=========================================  ======================================================
Script                                     Result
=========================================  ======================================================
Flat timing, both levels' SPEF             setup -29.5 ps (func SS), hold +4.2 ps (FF); shift +6.03 ns, hold +4.2 ps
Clock arrival at partition port registers  16.4 ps from the mean, spread 31.5 ps (SS); 29.6 ps, 52.2 ps (FF); passed
Port budgets, four placements              setup +9.9 (R0), +5.7 (MY), -8.5 (MX, ``ret_free[29]``), +4.9 ps (R180); hold at least +10.4 ps
Scan shift                                 partition 4 chains, 7,735 flops; top 20 chains, 40,043 flops; 0 errors
Four-state run after reset                 0 unknown samples in 3,000 cycles
Layout targets                             SLVT 15.1% / 14.7% / 15.1%; start 52.91%; channels 11.88 um; layers passed
Equivalence, placed partition              equivalent (exit 0)
=========================================  ======================================================

Function at eight banks
-----------------------

Every run of the testbench passes at 8 banks, in both sign-off runs and in
runs of the function checks alone on the committed testbench (lock, design,
bench, coverage, mutants, each with its own output folder): the lookup
latency is 8 cycles for every bank and port, the workload places a write in
98.8% of cycles and the busy runs in 97%, and the bitmap port is busy in
19.8% of cycles. The partition bench passes at ``cluster_b8``'s ports.
Coverage leaves nothing uncovered on either level. The mutant check catches
30 of 30 and 20 of 20 on ``cluster_b8`` (28 of 30 by the top's bench alone,
which binds at a release) and 29 of 30 and 19 of 20 on ``pool_b8``. The two
survivors of the top:

- ``rtl/write_scheduler.sv:174``, ``!write_in_flight`` stuck at 1 in
  ``commit_now``: release 1.0's survivor. The commit takes effect two cycles
  earlier, which no lookup can see and the interface does not bound.
- ``rtl/retire_sequencer.sv:79``, bit 21 of ``blocking |= read_reach`` stuck
  at 0: one bank's bit of the mask that keeps an allocation off a word whose
  retire read is in flight. No run of the bench met that bank's allocation
  and retire read in the same window; it is left for a better test.

The four-state run after reset and the equivalence of the placed partition
with the RTL pass at 8 banks. At 8 banks the testbench needed longer
watchdogs, since a retire walks 256 bitmap words instead of 192
(``dr6_one_bank`` took 7,054 cycles against a fixed 7,000), and two runs were
extended for survivors that 8 banks exposed: ``dr3_full_bank`` now sends a
no-slot completion into the empty completion buffer while completions are
held back, since no bad-bank completion exists at 8 banks, and ``bank_fill``
adds five rounds of retire reads of words that the batch changes. The
busy-run test is unchanged; the message of commit 98dceff says otherwise in
error. The twelve runs take 8.8 s of simulation at 8 banks, and CI's bench
check of ``pool_b8`` about 2 minutes.

Causes
------

**Valid-plane read.** Every failing endpoint of the partition is a select
register of a bank, at the end of the valid-plane read of a lookup (edge 4 to
5). The placer keeps each bank's index, grant and select registers at the
spine edge, beside the request and response crossbars, and spreads each
bank's 768 plane flops over the whole 220 um strip under the row (bank 0's
from x = 23 to 201 um, median 97 um). The read therefore crosses the strip
out and back within one cycle, and the far bank's path is 875 ps long from
its launch clock, with 34 ps of clock skew against it. The same read met by
+62.6 ps at placement (R15), so the partition lost about 110 ps from
placement to sign-off, against about 80 ps at 6 banks. Global route left
20% of the partition over capacity (1.9% at 6 banks), mostly in the strip
under the row, and the detours cost the rest. Holding each bank's logic
under its bank helped this path but was not routable (R15).

**Slew.** The 64 pins over the limit sit on long nets that the repairs after
global route left within it on the estimate; the routed detours raised them.
Repairs that kept a margin made the partition worse (above).

**Top.** The top's own misses are the reset input to the north port
registers (rst_n enters at the west edge's middle and the die is 96 um wider
and 9 um taller than release 1.0's, so the path to the north end of the
spine is about 50 um longer) and a chain output (``scan_out[6]``) in the
flow's own timing. The minimum-period item follows from the partition's
view, which carries the partition's own setup miss.

**LVS.** One traced region of the top's GDS joins VDD, VSS and two nets of
the south response merge. The point that sign-off names lies at the west
edge of the channel, on the M4 pads of the channel's first power via stacks.
The cause was not traced in this pass.

**DRC.** The kit's deck found 47,764 markers of four M4 rules (bends, vertical
and horizontal spacing, even-multiple widths) in 330 of the top's 1,650
windows, all in the middle of the spine beside the channel mouths (x 235 to
246 um, y about 174 um). There the router's M4 signal wiring fills nearly
every track with short jogs. That is where global route left most of the top's
15,359 overflowed tracks (about 12,000 in the spine, against 6,700 in release
1.0). The router's own check reported no fault there.

**Correction (traced after this pass).** The LVS short and nearly all of
the DRC markers have one cause, which is not the router's wiring. The
partition's grid places ``VIA45_1_2_58_58`` where a strap covers only the end
of bank 7's supply pins, drawn box by box with a 96 nm M4 pad, and the top's
grid has a via of the same name with a 24 nm pad. The GDS merge joins cells of
one name, so the tall pad reached all 18,610 of the top's M2 to M5 supply
stacks (XOR of the top's M4 against its DEF), touched M4 signal wires beside
the rails, and made the short. All M4.AUX.3 and M4.S.1 markers, 19,034 of the
19,164 M4.W.3 and 2 of the 40 M4.S.2 lie within 20 nm of such pads. Commit
093f022 trims the pad; run R18 records the top's checks after it.

**Port budget.** The MX copy's ``ret_free[29]`` output misses its 430 ps by
8.5 ps. The chain outputs of all four copies keep 4.9 to 9.9 ps, as the
review of the plan foresaw for the 277 um run to the west scan pins.

Cells
-----

``make cell-groups`` on the sign-off DEFs, with release 1.0's partition from
R14 for comparison:

=============  ===================  ===================  ===================
Group          ``cluster`` (R14)    ``cluster_b8``       ``pool_b8``
=============  ===================  ===================  ===================
Synthesized    28,969               36,704               23,448
Kept           28,527               36,056               22,738
Repeaters      4,206                5,324                9,393
Hold buffers   2,383                4,817                5,089
Clock tree     346                  814                  599
Port buffers   1,331                1,337                1,604
Setup repair   1,016                4,762                5,450
Other          0                    0                    351
Total          37,809               53,110               45,224
=============  ===================  ===================  ===================

Release 1.0's top, for comparison, went from 21,035 to 40,678 (9,338
repeaters, 5,406 hold buffers, 473 clock-tree cells, 1,740 port buffers,
2,863 setup repairs, 350 tie cells). Each added cell was traced to the net
that it serves and the stage database in which it first appears; the cause
labels come from the registers at each end of that net.

- **Setup repair** grew most in the partition (+3,746 over release 1.0's
  partition), 3,321 of it at global route, where the repair started from
  -246 ps on 597 endpoints (release 1.0: -22 ps on 39). The cells serve the
  valid-plane read of a lookup (1,440), the bank read data to the response
  crossbar (1,303), the write data (445) and the retire read (341), and they
  grow with a bank's distance from the spine edge: 582 for the far pair, 7
  for the pair at the spine edge. 221 of the 1,024 read-data nets were routed
  over twice their bounding box. The cause is in the floorplan: the longer
  row and the strip under it, which global route left 9.5% over capacity.
  At the top setup repair also grew most (+2,587), on the header bus between
  its two stages 238 um apart (203 um in release 1.0), the update engine and
  the response merge, with 12,000 of the top's 15,359 overflowed tracks in
  the spine; its cause is the wider die, which follows from the floorplan.
- **Repeaters** are the largest group at both levels. In the partition 4,714
  of the 5,324 come from the timed global placement (``repair_design delta
  area: 498.855 um^2 (+8.19%)``), on the valid-plane lines and reads (2,926),
  the write data (777), the read data (621), the ``scan_en`` tree (438) and
  the response-crossbar selects (322). Each bank's plane flops spread over
  122 to 157 um of the strip, and each set and keep line now feeds 24 loads.
  The cause is the floorplan (the shared strip under the row), apart from the
  ``scan_en`` tree, which the constraints time. At the top they are about as
  many as in release 1.0, on the response merge, the header bus and the
  update engine.
- **Hold buffers** doubled in the partition (4,817 against 2,383). 3,815 are
  on shift paths between plane flops behind different plane clock gates,
  where the fast corner's hold skew after reconvergence credit is 19.3 ps
  (14.0 ps in release 1.0) on a tree of 207 ps insertion (153 ps). Their
  cause is in the constraints, which time the shift paths with ``scan_en``
  free in the flow so that they get hold repair. At the top 2,479 are on
  shift paths and 1,907 on inputs with a 0 ns minimum delay, also from the
  constraints.
- **Clock tree** cells grew from 346 to 814 in the partition, about 29 a plane
  clock gate against 15, because each gate's 256 flops spread over the strip
  (floorplan). **Port buffers** are one per port at both levels, with no
  cause in either.

Every group thus has its cause in the floorplan or the constraints. The one
floorplan fix tried in this job, regions that held each bank's logic under
its bank, shortened the plane read but could not be routed (R15); the
shift-path hold buffers are the cost of repairing shift hold in the flow.

Not run in this pass: a drop estimate of either grid before routing (the
routed figures above come from sign-off), and the protocol models, which
hold a single bank and so do not depend on the bank count.
