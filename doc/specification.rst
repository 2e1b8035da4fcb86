Sabal-TUE specification
=======================

Sabal-TUE is one of the sixteen shared table-memory pools of the switch. Eight
match-action processors each look up one 128-bit entry per cycle in the banks
of four cluster partitions, and every lookup is answered eight cycles later,
whatever bank it names. An update engine in the top takes table writes from an
in-band configuration stream, places each write in a cycle in which its bank
has no lookup, and publishes a whole batch at once by moving the switch to a
new epoch. A neighbouring block's 512-bit header bus passes through the spine
with two register stages.

The block is built in ASAP7 at 1.125 GHz (period 888 ps) as a top level with
four copies of one hardened partition. The ports and what is seen at them are
specified in *Sabal-TUE interface*, which this note does not repeat.

Levels and names
----------------

=========  ===========  =============================================  =============
Level      Module       Instances                                      Sign-off name
=========  ===========  =============================================  =============
Top        ``pool``     1                                              ``pool``
Partition  ``cluster``  ``u_cluster0`` (NW), ``u_cluster1`` (NE),      ``cluster``
                        ``u_cluster2`` (SW), ``u_cluster3`` (SE)
=========  ===========  =============================================  =============

- There is one clock, ``clk``, and one synchronous reset, ``rst_n``, active
  low. The block has no asynchronous domain and no synchronizer.
- Two modes are timed: ``func`` at 888 ps and ``shift`` (scan shift) at
  10 ns, with ``scan_en`` at 1.
- The cluster field of a request selects the partition by its number. The
  partition takes no parameter override, so the four copies are one netlist.
- ``BANKS``, the number of banks per cluster, is the one sizing parameter, in
  ``pool_pkg``. It is 6, set after the first synthesis (see Cell budget).
- S, R, I and B are the limits that the switch must honour, with the values
  given in *Sabal-TUE interface*, section Parameters.

Lookup pipeline
---------------

The latency is eight cycles for every port, bank and outcome. Every bank uses
the same registers, so the farthest bank sets the stage budgets and no path
needs an extra register for distance. The compiled schedule of the switch is
built on this latency, so it does not change with placement.

====  =========  ===============================  ======================================  ===================================
Edge  Level      Register                         Logic ahead of it                       Place
====  =========  ===============================  ======================================  ===================================
1     top        port input (8 x 17 bits)         none                                    spine end at the port's edge
2     top        distribution, one set per        epoch resolution, cluster decode,       spine, beside the partition pins
                 half, and the busy vector        busy decode
3     partition  request port                     spine wiring                            partition spine edge
4     partition  bank request                     request crossbar                        bank pin channel
5     macro      SRAM read, valid-plane read      address decode                          bank
6     partition  response port                    filter, response crossbar               partition spine edge
7     top        half merge                       OR of the two partitions of a half      spine, beside the partition pins
8     top        port output                      OR of the two halves                    spine end at the port's edge
====  =========  ===============================  ======================================  ===================================

- Between edges 1 and 2 the top resolves the epoch. A request whose epoch
  equals ``epoch_cur`` reads ``plane_cur``. Otherwise, while ``drain_live`` is
  1, a request whose epoch equals ``epoch_cur`` - 1 reads ``plane_drain``. Any
  other request goes to its partition with ``req_live`` at 0 and misses.
- The busy vector has one bit per bank (bit ``cluster * BANKS + bank``) and is
  decoded from the valid requests sampled at edge 1. The scheduler works from
  its edge-2 copy. A write issued at edge 3 is registered by the partition at
  edge 4 and reaches the SRAM and the planes at edge 5, in the slot of the
  lookups that set the vector.
- The north half holds clusters 0 and 1, the south half clusters 2 and 3. Only
  the addressed cluster returns a nonzero response, so both merges are ORs.
  After the half merge only 520 response bits cross the middle of the spine in
  each direction.
- The longest partition path is the response of the far bank (SRAM
  clock-to-output, filter, 8:1 select and about 170 um of wire).

Cluster partition
-----------------

Banks and valid planes
~~~~~~~~~~~~~~~~~~~~~~

A partition holds ``BANKS`` banks of ``fakeram_256x128``, one entry per word,
so a slot number is a word address. Next to each bank sit three valid planes
with one bit per slot. They belong to the three epochs that can be live at
once (draining, current and next), but the partition only sees plane numbers 0
to 2. The top decides which plane plays which role and rotates them at each
commit.

The planes are flip-flops (768 per bank), grouped in 32-slot words, eight
words per bank, so a plane word matches a word of the free-slot bitmap. A
lookup reads the bit of its plane at edge 5 together with the SRAM word.

Crossbars and filter
~~~~~~~~~~~~~~~~~~~~

- The request crossbar sends each port's lookup to its bank, one-hot by bank.
  The compiled schedule allows one lookup per bank per cycle, so there is no
  arbitration. If two ports still name one bank, the lower-numbered port is
  served and each higher one gets a miss with ``valid`` at 1.
- The response crossbar returns each bank's read to the port that asked for
  it, one-hot by port.
- The filter clears ``hit`` and the entry when the slot is clear in the
  request's plane or ``req_live`` is 0.

Operations
~~~~~~~~~~

A partition takes one operation on its ``wr_`` port and one retire read on its
``ret_`` port per cycle. Both take effect at the edge after they are
registered.

============  =============================================================  ==================
Operation     Effect                                                         Needs an idle bank
============  =============================================================  ==================
Write         Stores ``wr_data`` at ``wr_slot`` and sets the slot in         yes
              ``wr_plane``, and clears ``wr_clear_slot`` in ``wr_plane``.
              Either half can be absent.
Plane copy    Every bank copies plane ``wr_src_plane`` into ``wr_plane``.    no
Retire read   Returns the slots of one word that are clear in both the       no
              current and the next plane.
============  =============================================================  ==================

A write touches the SRAM, so the top sends it only to a bank with no lookup in
that slot. A plane copy and a retire read touch only flip-flops. A lookup reads
the planes before any update at the same edge. The retire read is registered
one edge after the top issues it, and its free set is driven from a register
one edge later.

Update engine
-------------

Staging buffer and window
~~~~~~~~~~~~~~~~~~~~~~~~~

Configuration packets enter a 64-entry staging FIFO made of four
``fakeregfile_64x64``, each holding one 64-bit quarter of a beat.
``cfg_in_ready`` is low while the buffer is full, during reset and while the
bitmap is cleared after reset; it is registered, with the effect that
*Sabal-TUE interface*, section Update rate, states. The four oldest packets are
copied into flops, and these form the lookahead window.

Scheduling
~~~~~~~~~~

Between edges 2 and 3 the scheduler issues the oldest write in the window that
is eligible:

- its bank is idle in the registered busy vector;
- it needs no slot, or its bank's cached word holds one;
- no retire in flight blocks its word (see Retire);
- the completion buffer has at least two free entries.

A commit in the window is a barrier, and only writes ahead of it can be issued.
At most one operation is issued per cycle over the whole pool. It is
registered at edge 3 in the ``wr_`` register, which has one valid bit per
cluster.

Slot allocation
~~~~~~~~~~~~~~~

Each bank has a cached bitmap word (32 bits, its word number and a valid bit)
and an 8-bit summary, in which bit ``w`` says that bitmap word ``w`` holds free
slots and is not cached. An insert takes the lowest set bit of the cached word,
so allocation costs no SRAM access. The same operation sets the new slot and
clears the superseded slot in the next plane, and the completion returns the
slot.

When a cached word is empty and the summary is not zero, a refill reads the
lowest summary word from the bitmap, clears its summary bit and loads the
cache. A bank has no free slot when its cached word is empty, its summary is
zero and no refill is in flight.

Bitmap port
~~~~~~~~~~~

The free-slot bitmap is one ``fakeram7_256x32`` with a single port, addressed
by ``{cluster, bank, word}``. Its users, highest priority first:

#. the clear after reset, which writes all ones into every word;
#. refill reads;
#. retire writes.

Retire reads go to the planes and do not use the port. The workload run
prints the port's occupancy.

Commit
~~~~~~

A commit takes effect when all of these hold:

- it is the oldest packet;
- the previous draining epoch has been retired, or there is none;
- no write is in flight between issue and its plane update, so the new current
  plane is complete before the first lookup that can carry the new epoch;
- the completion buffer has room.

In that cycle ``epoch_cur`` increments modulo 8 and the planes rotate: the
current plane becomes the draining one, the next plane becomes current, and
the released draining plane becomes next. ``drain_live`` is set. The count of
the new next epoch (the old ``epoch_cur`` + 2) is cleared, and its trusted bit
is set as described under Epoch tracker. The engine sends one plane copy to
all four partitions at once, in which every bank copies the new current plane
into the new next plane, and the commit completes.

Because the copy is a broadcast of flip-flop updates, it needs no idle slot,
and a later write to any bank follows it through the same pipeline. No bank
can be left with an unfinished copy when the next commit publishes its plane.

Epoch tracker
~~~~~~~~~~~~~

The tracker keeps eight counts, one per epoch value, each saturating at 0 and
1,023, and a trusted bit per count. A start strobe increments the count of its
epoch and an end strobe decrements it. When both come in one cycle, both
count. A count is cleared when its epoch becomes the next epoch, and it is
trusted from then on if at least R cycles have passed since the end of the
last reset.

The draining epoch ``d`` is declared drained when either holds:

- at least S + 3 cycles have passed since the commit, and ``count[d]`` is
  trusted and 0;
- at least R + S + 3 cycles have passed since the commit, whatever the count.

The switch can send an old-epoch start strobe up to S cycles after
``epoch_cur`` changes at the pin, and that strobe reaches its count within
three more cycles. R + S + 3 is the longest an old-epoch packet can stay in
flight after the commit, so an epoch whose count cannot be trusted drains on
time alone. Once drained, ``drain_live`` clears and the retire starts.

Retire
~~~~~~

The retire reads the free set of every word of every bank (256 reads at 8
banks), at most one per cycle. A free set is written over its bitmap word,
with no read-modify-write, and sets summary bit ``w`` when it is not empty. If
the word is the bank's cached word, the free set replaces the cache contents
instead. Superseded slots, and slots written and superseded within one batch,
come back this way. The retire ends when every word has been written back, and
a waiting commit may then take effect.

A retire read samples its word two edges after issue and writes it back at
least three edges after issue, so an allocation in between would be
overwritten and the slot handed out twice. To avoid this the engine applies
two blocking rules:

- A retire read of word ``w`` of a bank is not issued while an allocation from
  that bank is in flight (issued, with its plane bit not yet set), or while a
  refill of ``w`` is in flight.
- From one cycle before the retire's first read of a bank's words until the
  last of their free sets is written into the bitmap or the cache, the
  scheduler allocates nothing from that bank (the bank is not eligible for
  inserts) and starts no refill of it. Writes without insert are not held
  back.

Completions
~~~~~~~~~~~

Completions wait in a four-entry buffer. A write completes when it is issued,
and a commit in the cycle in which ``epoch_cur`` changes. The engine issues
nothing while fewer than two entries are free.

Special cases
~~~~~~~~~~~~~

- An insert to a bank with no free slot completes at once with status 1 and
  changes nothing, without waiting for the bank to be idle. Its supersede is
  dropped with it. The engine needs the exact no-slot condition above for this,
  since a write waiting for a slot that only the next commit can free would
  block that commit.
- A write without ``insert`` needs no slot.
- Bad opcodes and bad banks complete as given in *Sabal-TUE interface*,
  section Completions.

Update rate
-----------

The promise and the traffic it holds for are given in *Sabal-TUE interface*,
section Update rate. The figures below are derived from the design and are
estimates. The workload run of the testbench measures the rate
(``update_placed_pct``) with R = 256, S at its limit, busy runs of 1 to 4
cycles and a commit every 1,024 writes, and also prints the bitmap port occupancy.

Eight lookups a cycle over the 24 banks keep a given bank busy in a third of
the cycles (8 / (4 x ``BANKS``) in general).

- **Independent lookups.** The window stalls only when all four of its writes
  name busy banks. With four different banks that chance is
  (8 x 7 x 6 x 5) / (24 x 23 x 22 x 21), about 0.7%, so above 99% of cycles
  place a write.
- **Single-bank burst.** Every write in the window names the same bank, so the
  window gains nothing and a write is placed when that bank is idle, in about
  67% of cycles at 6 banks.
- **Commit.** The commit waits until the last write ahead of it is placed and
  has reached the planes (two cycles), and then takes one cycle of the ``wr_``
  port for the copy. Nothing behind it is placed meanwhile, so it costs about
  3 cycles, or up to B more when the last write ahead waits on a busy bank.
  Over 1,024 writes that is 0.3 to 1.1%.
- **Drain and retire.** The old epoch drains within R + S + 3 = 275 cycles,
  and the retire then takes about 256 cycles. The next commit is ready about
  530 cycles after the previous one, well before the next 1,024 writes can be
  placed, so the drain costs no placements. The three planes let the next
  batch be written meanwhile.
- **Bitmap port.** A batch needs about 256 retire writes and at least 32
  refills (1,024 / 32), so the port is busy in roughly 30% of cycles, and a
  refill never waits for a retire write.

Busy runs
~~~~~~~~~

When a port keeps a bank busy for a run of cycles, a write that finds the bank
busy waits for the rest of the run, (B + 1) / 2 cycles on average. With a
quarter of the writes blocked and about one write placed per cycle, the window
holds about n = (B + 1) / 8 blocked writes on average. It stalls when all four
are blocked. Taking the blocked count as Poisson with mean n, that chance is
1 - e^-n (1 + n + n^2/2 + n^3/6).

==========  ===========  ==============  ==============
Busy run B  n (8 banks)  Stall, 8 banks  Stall, 6 banks
==========  ===========  ==============  ==============
4           0.63         0.4%            1.0%
8           1.13         2.8%            6.6%
12          1.63         8.2%            17%
16          2.13         17%             32%
==========  ===========  ==============  ==============

At 8 banks a run of 8 cycles leaves about 97% before commits and refills, and
12 cycles already falls below 95%. The estimate is coarse and optimistic,
since it treats the blocked writes as independent, so we promise 95% only for
runs of at most B = 4 cycles, where it leaves about 99% and room for the
commits. The testbench drives runs of 4 cycles, with the ports changing bank
together, and measures the rate.

Fewer banks make every bank busier. At 6 banks the same estimate gives about
99% at B = 4 and 93% at B = 8. Ports that change bank together hold a blocked
write for a whole run, which the estimate leaves out, and at 6 banks B = 4 then
leaves only about 95%. B is therefore 3 at 6 banks, and must be reviewed
together with ``BANKS``.

I = 64 only bounds progress. A write whose bank stays busy is placed within
I + 1 cycles after it becomes the oldest in the window. Runs that long are far
outside the estimate above. The window fills with four blocked writes after
about nine placements and then waits out the run, which leaves about 25% of
cycles with a placement.

Memories
--------

=====================  =====  ============  ==================================  ===================================
Macro                  Count  Size (um)     Use                                 Wrapper
=====================  =====  ============  ==================================  ===================================
``fakeram_256x128``    24     16.72 x 84.0  banks, 6 per partition              ``sram_bank``
``fakeregfile_64x64``  4      8.36 x 28.0   staging buffer, two-port            staging wrapper in the engine
``fakeram7_256x32``    1      8.36 x 42.0   free-slot bitmap, single port       bitmap wrapper in the engine
=====================  =====  ============  ==================================  ===================================

- All three have their pins on one edge, on M4. They are placed in R0 or MY
  only, in the frame of the level that holds them, with the pin edge toward
  the logic. The mirrored partition copies turn the banks with them.
- The kit has typical timing views only, so the macros carry a 10% derate, and
  timing figures that rest on them are estimates.
- The register file's simulation model in the kit has the wrong ports, so we
  use our own.

Clocking
--------

- ``clk`` enters on the west edge at the mouth of the west channel. A trunk
  along the channel reaches one point of divergence at the die centre, and
  every branch starts there: the four partition clock pins, the spine
  registers and the registers in the west and east channels.
- Each partition's clock pin sits on its spine edge at the corner next to the
  channel. The copies are mirrored, so all four pins lie at the same distance
  from the centre and their branches can be matched.
- Crossings between the partitions and the top run at one frequency and stay
  synchronous, with no de-skew flops. The lookup crosses a partition boundary
  twice on its way, and a de-skew flop at each crossing would add cycles to a
  latency that the compiled schedule fixes. We follow *Clock Generation for a
  32nm Server Processor with Scalable Cores* (ISSCC), section on the point of
  divergence. When every tree diverges from one point, same-frequency domains
  can be crossed synchronously, and each de-skew flop is paid in latency.
- Clock arrival at every partition port register, and at every top register on
  a path to or from one, is held within 40 ps of the mean, measured flat over
  all four copies. Sign-off holds each level to 44 ps (5% of the period) of
  that level's own mean, and the 4 ps left cover the difference between a
  level's mean and the flat one. Two port registers then differ by at most
  80 ps, inside the 100 ps skew allowed at partition port registers.
- Port budgets count from the mean clock arrival, so the top's interface
  registers are also kept near that mean.
- The top's tree is balanced against the insertion delay given in the
  partition's timing views.

Reset
-----

``rst_n`` is registered once in the west channel (``rst_q``), and each
partition gets its reset from its own flop, placed at its clock corner. The
top's logic resets from ``rst_q``. The header stages have no reset and no
clock gate, so the header bus keeps moving through a reset. It belongs to the
neighbouring block.

The input registers of the strobes and the configuration stream gate their
valid bits with the pin itself, not with ``rst_q``. Those of the lookup ports
do so in release 1.0 only. The distribution registers that load a request one
edge later reset from ``rst_q``, so a request sampled while ``rst_n`` is 0 is
dropped there in either case, and the gate at the port changes nothing that a
port can see. The eight-bank derivative leaves it out, because on its die the
pin reached the far port registers 13.1 ps late (run R16). Let edge ``n`` be
the first that samples ``rst_n`` at 1:

- a request or strobe sampled at edge ``n`` is taken;
- ``rst_q`` rises at edge ``n``, so the distribution registers load the
  request at edge ``n`` + 1;
- the partition flops rise at edge ``n`` + 1, so the partition's request
  register loads it at edge ``n`` + 2.

The reset therefore ends one stage ahead of the first request. Each unit
leaves reset as below, where a unit's registers leave reset at the first edge
at which their reset input is sampled at 1:

.. list-table::
   :header-rows: 1

   * - Unit
     - Reset input
     - Leaves reset at edge
     - First input taken
   * - Lookup port registers
     - none (release 1.0: ``rst_n``)
     - n/a
     - request sampled at ``n``
   * - Distribution registers, engine, epoch tracker, response merge
     - ``rst_q``
     - ``n`` + 1
     - request from the port registers at ``n`` + 1
   * - Partitions
     - own flop, one edge after ``rst_q``
     - ``n`` + 2
     - request at ``n`` + 2
   * - Configuration stream, completions
     - ``rst_n``
     - ``n``
     - first beat after ``cfg_in_ready`` rises (bitmap clear)
   * - Epoch strobes
     - ``rst_n``
     - ``n``
     - strobe sampled at ``n``
   * - Header stages
     - none
     - n/a
     - every cycle, through reset

At that point
``epoch_cur`` is 0, the current plane is 0, the next plane 1 and the draining
plane 2, and ``drain_live`` is 0. Every plane is clear, so the first lookups
miss. Every count is 0 and untrusted. The engine clears the bitmap (256
writes) with ``cfg_in_ready`` at 0, sets every summary bit and leaves every
cache empty.

Packets that were in flight across the reset were never counted, and their end
strobes pull counts down. This is why a count cleared within R cycles of the
reset is not trusted (see Epoch tracker).

Test
----

- Full scan with SDFH flops. There are 20 chains, four per partition and four
  in the top, numbered as in *Sabal-TUE interface*, section Top ports.
- The scan ports stand in the RTL with their outputs tied low. The chains are
  stitched by location after the first global placement.
- Clock gates sit behind the ``clock_gate`` wrapper, an ``ICGx1_ASAP7_75t_R``
  with ``SE`` tied to ``scan_en``, so every flop shifts. They gate groups that
  load rarely: the valid planes of each bank, the cached words and the window
  entries. The header stages are not gated.
- Shift runs at 100 MHz (10 ns) with 3 ns port budgets. ``scan_en`` is 0 in
  functional mode.

Floorplan
---------

The top is a rectangle with a vertical spine. NW and SW lie west of it, NE and
SE east of it, with a 12 um plain channel between the two partitions on each
side. NE is the MY copy of NW, SW the MX copy and SE the R180 copy, so every
spine edge faces the spine and equal pins face each other across it.

- Processors 0 to 3 enter at the north end of the spine and 4 to 7 at the
  south end, where their port registers sit.
- The west channel holds the west interface registers: header stage 1, the
  configuration and completion registers, the strobes and the reset. The east
  channel holds header stage 2. The header bus runs on M6 over the partitions
  and through the channels, with repeaters in the spine.
- The update engine, its five macros and the epoch tracker sit in the spine at
  mid-height, opposite the channel mouths.

Partition
~~~~~~~~~

The banks form one row along the partition's outer edge. They are paired with
their pin edges facing across a 14 um pin channel, which leaves room for hold
buffers. The row stops at least 30 um short of the spine edge, so the whole
spine edge is free for pins. The crossbars, planes and port registers fill the
rest, toward the spine edge. The partition routes on M1 to M5, and the banks
block M1 to M4, so signals cross them on M5 only.

The sizes below were derived from the bank macro, the margins above and the
cell budget, at 8 banks and 53% starting utilization (standard cells after
synthesis plus macros, over the core), before the first synthesis. The
partition as built, at 6 banks, is given after them.

==============================  ===================================  ====================
Item                            Derivation                           Value
==============================  ===================================  ====================
Bank pair                       2 x 16.72 + 14                       47.4 um
Bank row                        4 pairs x 47.4                       189.8 um
Partition width                 row + 30 um                          about 220 um
Partition height                planned                              145 um
Core area                       220 x 145                            31,900 um2
Bank area                       8 x 16.72 x 84                       11,240 um2
Cell area at 53%                0.53 x 31,900 - 11,240               5,670 um2
Mean cell area                  5,670 / 33,000 cells                 about 0.17 um2
==============================  ===================================  ====================

After synthesis the height is set so that the measured cell area and the banks
fill 53% of the core. At 6 banks the floorplan script derives a core of
172.37 x 143.10 um (4,642 um2 of cells with scan flops and 8,427 um2 of
banks, 53.0%), and the die is 174.53 x 152.82 um with an 8.64 um routing strip
above the bank row for the write bus (run R02).

About 1,370 pins leave a partition: 1,040 ``rsp_``, 120 ``req_``, 155 ``wr_``,
44 ``ret_`` and 11 for clock, reset and scan. All fit on the 145 um spine
edge, which offers about 3,760 M2 tracks (seven per 270 nm row) and 3,020 M4
tracks (48 nm pitch). The ``rsp_`` pins alternate between M2 and M4, 520 on
each, and ``req_``, ``wr_`` and ``ret_`` sit near the channel corner, facing
the update engine. That uses about a fifth of the tracks. The floorplan check
counts pins per edge against tracks.

A pin channel serves two banks with 267 signal pins each. Their 534 wires
run inward on M3 in the channel (about 390 tracks) and on M5 over the channel
and both banks (about 990 tracks), so they take about 40% of those tracks
before the M5 straps.

Die
~~~

=================  ==========================  ======================  ==============
Item               Derivation                  Planned (8 banks)       As built
=================  ==========================  ======================  ==============
Spine              planned                     about 50 um             50.06 um
Channel            at most 12 um               12 um                   11.88 um
Die width          2 x partition + spine       490 um                  399.11 um
Die height         2 x partition + channel     about 305 um            319.14 um
=================  ==========================  ======================  ==============

The floorplan script derives the built figures from the partition's
abstract. The spine is the narrowest width of at least 50 um that is a whole
number of sites and keeps the mirrored copies' pins on the top's tracks, and
the channel the widest under 12 um that keeps the M2 and M4 pins of the R0 and
MX copies on track.

The pins per edge of the top are counted the same way. The 588 pins of each
processor edge sit at the 50 um spine end, where M3, M5 and M7 offer about
3,200 tracks. On the west edge the 512 ``hdr_in`` pins use M6 across the two
partitions. The 378 other west pins would fill half of the M2, M4 and M6
tracks of the 12 um channel mouth, so they also spread onto M6 over the
partitions.

Power
-----

- Each partition has M1 and M2 rails and M5 straps over its cells and banks.
  The M5 straps, 0.216 um wide, are the partition's supply pins. Their pitch
  must leave M5 tracks for the signals that cross the banks.
- The top has M1 and M2 rails and M5 straps in the spine and channels, and an
  M8/M9 mesh over the whole die. Via stacks join the mesh to the spine straps
  and to the partition pins. M6 and M7 carry signals, and M6 stays free of
  straps over the west partitions for the header and configuration wires. The
  M9 straps are the block's supply pins.
- The M8 pairs come every 10.98 um, with one more pair along each channel,
  and the M9 pairs every 10.8 um. A denser mesh costs routing, because every
  pair adds a stack on each partition pin of its net and the pads of those
  stacks take M6 and M7 tracks.
- A partition's pins are wide enough for two columns of cuts in each stack.
  The drop analysis at the top draws each partition's current at the ends and
  the middle of its pins, so the stacks next to the middle row carry most of
  it. The M8 pairs are centred on the partitions' middle rows for that reason
  alone, since the partition itself draws its current along its straps.
- A partition cell is fed through the top's mesh and then through the
  partition's own grid, and the two drops add. The 2.5% static IR limit per
  rail holds at the targets' corner (SS, 0.63 V, 100 C), where it is judged,
  and is split as 0.75% inside each partition (4.725 mV) and 1.75% in the top
  (11.025 mV), 2.5% (15.75 mV) in all on each of VDD and VSS.
- For the analysis each bank draws 6 mW and each top macro 4 mW. These are
  assumed values, not results. The macros draw 89% of a partition's power
  in R08.

Cell budget
-----------

We budget about 3,000 cells per bank for the valid planes (768 flops,
their next-state and copy logic, the read select and the free-set logic),
about 6,500 for the crossbars and filter and about 2,400 for the ports and
control. The top comes to about 18,000 to 20,000 cells. The totals below are
derived from these figures. The crossbars shrink a little with fewer banks,
which the estimate ignores.

=====  =================  =================================  =====
BANKS  Partition          Total (four partitions and top)    SRAMs
=====  =================  =================================  =====
8      about 32,900       149,600 to 151,600                 37
7      about 29,900       137,600 to 139,600                 33
6      about 26,900       125,600 to 127,600                 29
=====  =================  =================================  =====

Hold buffers on the 0 ns minimum inputs, on the SRAM inputs and at the
partition crossings, and repeaters in the spine, come on top of these figures
after placement.

``BANKS`` is set after the first synthesis, within 6 to 8, to the value whose
total comes nearest 126,000 cells. The first synthesis (run R01) measured
34,233 cells per partition at 8 banks, 29,913 at 7 and 26,681 at 6, and
18,450 in the top, so the totals are 155,400, 138,100 and 125,200. ``BANKS``
is 6. Each bank holds 256 entries, so the pool holds 6,144 entries in 29
SRAMs. The update rate also falls with fewer banks (see Update rate).

Eight-bank derivative
---------------------

The derivative is the planned configuration: 8 banks in each cluster, 32 banks
and 8,192 entries in all, in 37 SRAMs. Its interface, function, clocks, modes,
pipeline and targets are those above. It is built from the same sources as
release 1.0, which stays at 6 banks with its own names, folders and layout.

==========  ==============  ==============  =====================================
Level       Module          Sign-off name   Configuration
==========  ==============  ==============  =====================================
Top         ``pool_b8``     ``pool_b8``     ``rtl/b8.f``, ``BANKS`` = 8, 37 SRAMs
Partition   ``cluster_b8``  ``cluster_b8``  ``rtl/b8.f``, ``BANKS`` = 8
==========  ==============  ==============  =====================================

- Each configuration has its own package file (``rtl/pool_pkg.sv``,
  ``rtl/pool_pkg_b8.sv``) in an explicit file list (``rtl/release.f``,
  ``rtl/b8.f``), so no build compiles both.
- The ``BANKS_8`` macro, which only the derivative's build and design files
  set, names its two cells ``cluster_b8`` and ``pool_b8``. The names are
  written out in the RTL, since sign-off looks a hardened block up by its
  module name. Views of the two configurations therefore never hold two
  different cells under one name.
- ``pool_b8`` reads the views and the sign-off run of ``cluster_b8`` only.
- The busy vector is 32 bits and the free-slot bitmap (256 x 32) is fully
  used. A bank number of ``BANKS`` or more cannot occur, so the logic that
  answers one is unreachable at 8 banks.

Arrangement
~~~~~~~~~~~

The banks form one row of four pairs along the outer edge, as at 6 banks. It
was chosen by trial placement against banks stacked two high (run R15). Both
met the request, write and response legs by over 60 ps at placement, but two
high overflowed six times as much at global route, mostly at the mouths of
pin channels that served two pairs, and would have made the partition
127 x 270 um and the top about 304 x 552 um. Regions that held each bank's
table logic under its own bank shortened the valid-plane read but overflowed
the strip under the row, and were dropped.

Slot lines
~~~~~~~~~~

In release 1.0 the write port decodes a write's slot and clear slot once into
256 set lines and 256 keep lines, which reach every plane of every bank; only
a plane whose clock gate is open takes them. At 8 banks that sharing decided
the placement. Each line has 24 loads, the same bit of every bank, so the
placer held the same bit of all banks together and spread each bank's 768
plane flops over the whole strip under the row. The valid-plane read then
crossed the partition out and back in one cycle (run R16: -29.2 ps at
sign-off, and the plane lines and reads took 2,926 repeaters).

In the derivative each bank therefore has its own copy of the operation
registers that the lines are decoded from (``wr_copy``, ``wr_set``,
``wr_clear``, ``wr_slot`` and ``wr_clear_slot``, at edge 4 like the write
port's) and decodes its own lines. They equal the shared lines whenever the
bank's plane gates are open, so nothing changes at any edge or port. The
package constant ``BANK_SLOT_LINES`` selects the bank lines, and release 1.0
keeps the shared ones. At the trial placement of run R18 the partition met
setup by 65.1 ps, with the valid-plane read at +65.1 ps and the retire read
at +65.4 ps, and global route overflowed 338 tracks, against 2,298 for the
shared lines (run R15). Regions that held each bank's planes under the bank
with shared lines overflowed 61,608 and 42,874 tracks.

Outline
~~~~~~~

The outline was derived at the first synthesis with the floorplan scripts of
release 1.0, and is frozen with the first full pass (run R16).

==============================  =========================================  ================
Item                            Derivation                                 Value
==============================  =========================================  ================
Bank row                        8 x 16.72 + 4 x 14                         189.76 um
Core width                      row + 30 um, whole sites                   219.78 um
Cells with scan flops           36,704 cells at synthesis                  5,970 um2
Banks                           8 x 16.72 x 84                             11,236 um2
Core height                     (5,970 + 11,236) / 0.53 / 219.78, rows     147.96 um (52.9%)
Partition die                   core + 2 x 1.08 wide, + 9.72 high          221.94 x 157.68 um
Spine                           at least 50 um, pins on track              50.06 um
Channel                         at most 12 um, pins on track               11.88 um
Top die                         2 x 221.94 + 50.06, 2 x 157.68 + 11.88      493.94 x 328.32 um
==============================  =========================================  ================

The partition's die is 34,996 um2 and the top's 162,169 um2. The bank slot
lines came after the freeze and added 535 um2 of cells (39,663 cells at
synthesis, 6,505 um2 with scan flops), so the frozen core now starts at
54.6%, 1.6 points over the target of 53%. Keeping 53% would have taken
either a die of 36,014 um2, past the frozen outline and the top's
arrangement, or 17 rows of the 32-row routing strip along the outer edge,
which overflowed 7,673 tracks at global route beside bank 7 (both in run
R20). The far pin
channel is about 197 um from the spine edge, against 150 um at 6 banks.

Pins, grid and budgets
~~~~~~~~~~~~~~~~~~~~~~

- The spine edge carries 681 pins on M4 (of 3,285 tracks) and 679 on M2 (of
  4,087), the channel edge 10 on M3, by the floorplan check on the placed
  partition.
- The partition's M5 straps keep their 10.8 um pitch. The wider partition only
  gets more straps of the same length, so the current per strap and the top's
  drop stay near release 1.0's. The grid script adds a strap pair at each end
  of a row run between banks that no regular pair serves, which feeds the rows
  at the top of each pin channel where the write-bus drivers sit.
- The partition's port budgets are release 1.0's. The chain outputs of an east
  copy run about 277 um to the west scan pins, against 230 um at 6 banks. The
  top took 118 ps for 230 um in run R11, so about 142 ps at 277 um, which fits
  the 165 ps between the 650 ps outside the partition and the top's 485 ps at
  its pins. The partition's own chain ends used 155 ps of their 211 ps at
  placement (run R15).

Cells
~~~~~

The derivative synthesizes to 36,704 cells in each partition and 23,448 in
the top, 170,264 in all against the statement's 126,000, which is why
release 1.0 has 6 banks. The cells that layout adds are counted by group in
the first full pass (run R16).

Protocol models
---------------

The commit, drain and retire protocol and the engine's pipeline are
model-checked in two Murphi models, which ``make model`` runs outside CI in
about five minutes. ``make -C protocol hazards`` removes one fix at a time and
passes only when each gives its counterexample.

=============  ====================================================  ==========  =====
Model          Size                                                   States      Time
=============  ====================================================  ==========  =====
epochs         1 bank, 1 slot, 2 packets, epochs modulo 4, S = 0,     1,692,345   143 s
               R = 4
engine         1 bank, 2 words of 2 slots, window 1, I = 2            2,062,921   95 s
engine-window  1 bank, 2 words of 1 slot, window 3                    1,477,924   62 s
=============  ====================================================  ==========  =====

The times were taken on a loaded machine and vary by about 30%.

- The epochs model exchanges the messages between the switch, the engine and
  a bank. A message that a state does not expect is an error (a strobe against
  a trusted count of zero, a lookup that finds its epoch retired or sees
  another table, a set on a valid slot, a commit before its copy).
- The engine model steps the pipeline one edge at a time with the latencies
  above: write issue, plane update two edges later, retire read, free set,
  write-back, refill, cached word and summary bits.

Both check that every lookup sees the table of its own epoch and that no slot
is allocated while in use. The engine model also checks, by a watchdog, that
the oldest packet waits at most 11 cycles. "No slot lost" rests on an argument
rather than a liveness property: a slot leaves the free pool only by
allocation, and every retire returns exactly the slots clear in the current
and the next plane.

The models found these rules, which the engine follows:

- A write that is given the free slot it supersedes keeps its entry, since a
  set and a clear of one slot end clear in the partition.
- The clear of a count at a commit wins over a strobe at that edge. A count is
  trusted only with at least R cycles between reset and its clear, and R - 1
  fails.
- The drain margin S + 2 suffices and S + 1 fails, so S + 3 keeps one cycle.
- An allocation issued in a cycle counts as in flight, so a retire read of that
  bank waits. A refill owns the bitmap port and skips a word whose retire is in
  flight.
- Under completion back-pressure, younger writes that complete at once can
  starve the oldest one. The interface states that the I + 1 bound needs
  completions to be taken.

Removing each fix gives a counterexample: the trust rule (second review case
1), the drain margin (DR-2), the broadcast copy (case 2), the retire blocking
rules (case 3 and three related races) and the no-slot completion (DR-3).

The models leave out several banks, the four-deep window with more than one
slot per word, count saturation at 1,023, reset in the engine model, the bitmap
initialisation and the completion contents. Epochs modulo 4 stand for modulo 8
because the engine compares an epoch only for equality with the current one
and its two neighbours.
