Sabal-TUE interface
===================

Sabal-TUE is one shared table-memory pool of the switch. Eight match-action
processors look up 128-bit entries in ``BANKS`` banks of each of four cluster
partitions every cycle, and an update engine writes new entries into spare
slots and publishes them atomically by epoch. This note specifies everything
that can be seen at the ports of the top (``pool``) and of the partition
(``cluster``), in enough detail to verify the block from it.

There is one clock, ``clk``, and one synchronous reset, ``rst_n``, active low.
Every port is sampled or driven on the rising edge of ``clk``. Bit and field
numbers are counted from 0 at the least significant bit.

Parameters
----------

The package ``pool_pkg`` holds the only sizing parameter. The numbers S, R, I
and B are promises between the pool and the switch. The testbench drives S, R
and I at their limits, and busy runs of 4 cycles.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``BANKS``
     - 6 (6 to 8 allowed)
     - Banks per cluster. A lookup to bank ``BANKS`` or above misses, and a
       write to it completes with status 3 (see Completions).
   * - S
     - 16 cycles
     - Longest time from a change of ``epoch_cur`` at the pin to the last start
       strobe that carries the old epoch. The switch must honour it.
   * - R
     - 256 cycles
     - Longest residence of a packet between its start strobe and its end
       strobe. The switch must honour it.
   * - I
     - 64 cycles
     - Longest run of consecutive cycles in which the compiled schedule keeps
       one bank busy. The switch must honour it. It bounds forward progress of
       writes.
   * - B
     - 4 cycles (3 at 6 banks)
     - Longest busy run of one bank under which the update rate of 95% is
       promised (see Update rate).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - west
     - Core clock, 888 ps.
   * - ``rst_n``
     - in
     - 1
     - west
     - Synchronous reset, active low.
   * - ``proc0_req`` .. ``proc3_req``
     - in
     - 17
     - north
     - Lookup request of processors 0 to 3.
   * - ``proc4_req`` .. ``proc7_req``
     - in
     - 17
     - south
     - Lookup request of processors 4 to 7.
   * - ``proc0_rsp`` .. ``proc3_rsp``
     - out
     - 130
     - north
     - Lookup response to processors 0 to 3.
   * - ``proc4_rsp`` .. ``proc7_rsp``
     - out
     - 130
     - south
     - Lookup response to processors 4 to 7.
   * - ``hdr_in``
     - in
     - 512
     - west
     - Header bus of the neighbouring block.
   * - ``hdr_out``
     - out
     - 512
     - east
     - ``hdr_in`` delayed by exactly two cycles.
   * - ``cfg_in_valid``, ``cfg_in_data``
     - in
     - 1, 256
     - west
     - Configuration packet stream, one beat a packet.
   * - ``cfg_in_ready``
     - out
     - 1
     - west
     - The pool takes a beat in a cycle in which valid and ready are both 1.
   * - ``cfg_cpl_valid``, ``cfg_cpl_data``
     - out
     - 1, 64
     - west
     - Completion stream.
   * - ``cfg_cpl_ready``
     - in
     - 1
     - west
     - The switch takes a completion in a cycle in which valid and ready are
       both 1.
   * - ``epoch_start_valid``, ``epoch_start_id``
     - in
     - 1, 3
     - west
     - One pulse for every packet that enters the switch pipeline, with the
       packet's epoch.
   * - ``epoch_end_valid``, ``epoch_end_id``
     - in
     - 1, 3
     - west
     - One pulse for every packet that leaves it, with the packet's epoch.
   * - ``epoch_cur``
     - out
     - 3
     - west
     - The epoch that new packets take.
   * - ``scan_en``
     - in
     - 1
     - west
     - Scan shift enable. Held at 0 in functional mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - west
     - One bit per scan chain. Chains 0 to 15 run through the partitions (four
       each, cluster ``c`` holding chains ``4c`` to ``4c+3``), chains 16 to 19
       through the top. ``scan_out`` is 0 in the RTL; the chains are stitched
       after placement.

Lookup request and response
---------------------------

A request is packed as ``{valid, cluster[1:0], bank[2:0], index[7:0],
epoch[2:0]}`` (bit 16 is ``valid``, bits 2:0 are ``epoch``). A response is
packed as ``{valid, hit, entry[127:0]}`` (bit 129 is ``valid``).

A request sampled with ``valid`` at 1 at edge ``n`` is answered by a response
with ``valid`` at 1 that is driven from edge ``n + 7`` and sampled by the
processor at edge ``n + 8``. The latency is therefore 8 cycles, the same for
every port, cluster, bank, epoch and outcome, and it does not depend on writes,
commits or placement. In every cycle in which no response is due, the response
is all zeros. A response to a miss has ``hit`` at 0 and ``entry`` at 0.

The response has ``hit`` at 1, and carries the slot's entry, exactly when all
of these hold:

- the request's epoch is live (current, or draining and not yet declared
  drained), judged with the epoch state that holds just after the edge that
  samples the request (a request sampled at the edge at which ``epoch_cur``
  changes is judged against the new ``epoch_cur``);
- the slot ``index`` of bank ``bank`` in cluster ``cluster`` is valid in that
  epoch;
- no lower-numbered port sent a request to the same cluster and bank in the
  same cycle.

A slot is valid in epoch ``e`` when the writes that set it were committed at or
before the commit that made ``e`` current, and no write committed at or before
that commit superseded it. The entry returned is the one written with that
slot. Lookups never see writes that are not yet committed.

Configuration packets
---------------------

Every beat of ``cfg_in_data`` is one packet. A beat that has not been taken
may be changed or withdrawn.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 255:252
     - ``opcode``
     - 1 write, 2 commit. Every other value is an error.
   * - 251:236
     - ``tag``
     - Returned in the completion.
   * - 235:234
     - ``cluster``
     - Write: cluster of the bank.
   * - 233:231
     - ``bank``
     - Write: bank.
   * - 230
     - ``insert``
     - Write: store ``entry`` in a free slot of the bank.
   * - 229
     - ``supersede``
     - Write: remove slot ``old_index`` of the bank.
   * - 228:221
     - ``old_index``
     - Write: the slot that is superseded.
   * - 220:128
     - reserved
     - Ignored.
   * - 127:0
     - ``entry``
     - Write: the new entry.

A write with ``insert`` and ``supersede`` replaces an entry, one with
``supersede`` alone deletes it, and one with neither does nothing but complete.
A write's effect becomes visible in the epoch after the current one, at the
commit that follows it in the stream. Fields that an opcode does not use are
ignored.

A commit is a barrier. It takes effect once every earlier write has been
placed and the epoch that was draining has been retired. It then increments
``epoch_cur`` by one (modulo 8), and the epoch that was current becomes the
draining one. Packets after the commit wait behind it.

Completions
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - ``status``
     - 0 done, 1 no free slot, 2 bad opcode, 3 bad bank.
   * - 59:56
     - ``opcode``
     - The packet's opcode.
   * - 55:40
     - ``tag``
     - The packet's tag.
   * - 39:38
     - ``cluster``
     - Write: as in the packet, whatever the status. Commit and other opcodes:
       0.
   * - 37:35
     - ``bank``
     - Write: as in the packet, whatever the status. Commit and other opcodes:
       0.
   * - 34
     - ``inserted``
     - Write: 1 when ``slot`` holds the new entry.
   * - 33:26
     - ``slot``
     - Write: the slot that holds the new entry. 0 when ``inserted`` is 0.
   * - 25:23
     - ``epoch``
     - Write: ``epoch_cur`` + 1 at its completion, whatever the status. Commit:
       the new value of ``epoch_cur``. Other opcodes: 0.
   * - 22:0
     - reserved
     - 0.

Every packet gets exactly one completion. A write completes when it is placed.
Writes complete in the order of placement, which may differ from the order of
the stream, so the tag tells them apart. A commit completes in the cycle in
which ``epoch_cur`` changes, and its completion is offered from that cycle,
once every older completion has been taken.

A write whose bank has no free slot, with ``insert`` at 1, completes at once
with status 1 and changes nothing; its ``supersede`` is dropped with it, so
the old entry stays live. A packet with an unknown opcode completes with
status 2 and changes nothing. A write to bank ``BANKS`` or above completes with
status 3 and changes nothing.

``cfg_cpl_data`` holds its value while ``cfg_cpl_valid`` is 1 and
``cfg_cpl_ready`` is 0. When ``cfg_cpl_ready`` stays low, completions wait in
a buffer of 4 entries. While ``cfg_cpl_ready`` is 0, the pool takes no further
packet from the window once three completions wait; one already on its way can
still fill the fourth entry. The staging buffer then fills, and
``cfg_in_ready`` falls once it is full.

Update rate
-----------

The staging buffer holds 64 packets. A packet frees its entry when it leaves
the window, in whatever order. ``cfg_in_ready`` is registered and counts a beat
in every cycle in which it is 1, so while 63 packets are held and none is
offered it is 1 only in every other cycle. The four oldest writes form a
lookahead window. In each cycle the engine places the oldest write in the
window whose bank has no lookup in the slot in which the write reaches it. At
most one write is placed per cycle, over all clusters.

The pool places a write in at least 95% of cycles, as a mean over many
batches, while writes are waiting, all eight ports look up every cycle, and the
traffic holds all of these:

- any four consecutive writes name four different banks;
- no bank is looked up in more than B consecutive cycles, whichever ports
  look it up, and the banks of the lookups are independent of the writes;
- a commit comes at most once every 1,024 writes, with R and S at their limits.

A write whose bank stays busy is placed within I + 1 cycles after it becomes
the oldest in the window, since the schedule leaves every bank idle at least
once in that time. This bound holds while ``cfg_cpl_ready`` is 1 and the retire
is not reading the bank's words. While it is, inserts to that bank wait, and
then for the bank's next idle cycle. Counted at the ports, a write that finds
no packet ahead of it completes within I + 6 cycles of the edge that takes its
beat. When the switch holds completions back, younger writes that complete at
once (no slot, bad opcode, bad bank) can take the room in the completion buffer
ahead of the oldest write.

A bank has no free slot when neither its cached word nor the free-slot bitmap
holds one at the moment the write is judged. Slots that a running retire is
about to return do not count, so near the end of a drain the status of such a
write depends on the retire's progress.

Epochs
------

Three epochs can be live at once: the draining one, the current one and the
next one, each with its own valid plane in every bank. Only the current and the
draining epoch are looked up, and writes change only the next one.

- After a commit the old epoch stays live until it is declared drained. A
  request with a live epoch sees that epoch's table.
- The pool counts packets in flight for every epoch value from the start and
  end strobes. A count saturates at zero and at 1,023. It is cleared when its
  epoch becomes the next epoch, at reset for epoch 1 and otherwise at the
  commit that makes the epoch before it current.
- A count is trusted only when it was cleared at least R cycles after the end
  of the last reset.
- The old epoch is declared drained once its count is trusted and zero and at
  least S + 3 cycles have passed since ``epoch_cur`` changed. It is declared
  drained R + S + 3 cycles after that change in any case, since by then no
  packet of the switch can still carry it.
- The condition is judged on the strobes as sampled at the pins. A request
  with the old epoch sampled before the edge at which it first holds sees the
  old table; one sampled at that edge or in the three cycles after it may hit
  or miss; one sampled later misses.
- Once drained, the old epoch is no longer live, and requests that carry it
  miss. Its superseded slots are then returned to the free pool (retire).
- A request with an epoch that is neither current nor draining misses.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two lookups to one cluster and bank in one cycle
     - A protocol error of the switch. The lower-numbered port is answered as
       usual, and each higher-numbered port gets a miss with ``valid`` at 1.
   * - A write and a lookup to one bank in one slot
     - Never happens. The engine places writes only in slots in which the bank
       has no lookup.
   * - Two writes to one bank in the window
     - Both are placed, in either order, each into its own free slot.
   * - A write that supersedes a slot written earlier in the same batch
     - The slot is never visible, and returns to the free pool at the next
       retire.
   * - A write that supersedes a slot that is not valid in the next epoch
     - Nothing changes for that slot. The write completes as usual.
   * - A write whose ``old_index`` is the free slot that it is given
     - The supersede is dropped, so the new entry is kept in that slot.
   * - A commit behind pending writes
     - Waits until they are placed. Their completions come first.
   * - A commit while the old epoch is still draining or retiring
     - Waits until the retire ends.
   * - A start strobe with an epoch that is not live
     - Counted against that epoch value. The switch must not send one.
   * - Start and end strobes in one cycle
     - Both count, so a count is unchanged when both carry its epoch.
   * - Strobes around a commit
     - A start strobe counts against the epoch it carries. When ``epoch_cur``
       changes at edge T, start strobes with the old epoch may be sampled up
       to edge T + S.
   * - A strobe of an epoch at the commit that clears its count
     - The clear wins, and the strobe is not counted.

Reset
-----

``rst_n`` must stay at 0 for at least 4 cycles. At the first edge at which
``rst_n`` is sampled at 0, each output may already take its reset value. From
the second such edge until ``rst_n`` is sampled at 1:

- responses are all zeros, and requests are ignored;
- ``cfg_in_ready`` and ``cfg_cpl_valid`` are 0;
- strobes are ignored;
- ``epoch_cur`` is 0;
- ``hdr_out`` keeps following ``hdr_in`` two cycles later, since the header
  bus belongs to the neighbouring block and has no reset.

Reset clears every table, every count, the staging buffer and the completion
buffer, and marks every slot free. After ``rst_n`` rises:

- a request sampled at the first edge with ``rst_n`` at 1 is answered as
  usual (a miss, since the tables are empty);
- strobes sampled from that edge on are counted;
- ``cfg_in_ready`` stays 0 while the free-slot bitmap is initialised, and
  rises no later than 300 cycles after ``rst_n``.

A reset drops every lookup in flight: a response due from the second edge at
which ``rst_n`` is sampled at 0 on is all zeros, also after ``rst_n`` rises. A
reset in mid-traffic drops every packet in the staging buffer without a
completion, and every completion not yet taken. A beat offered in a cycle in
which ``rst_n`` is 0 is dropped, whatever ``cfg_in_ready`` shows.

Partition ports
---------------

Each ``cluster`` has the ports below. Port ``p`` of a packed vector uses the
bits ``[W*p +: W]`` for a field of ``W`` bits. The edges are counted as for the
top, with the request sampled by the top at edge 1.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Clock, and reset from the top's own flop for this partition.
   * - ``req_valid``
     - in
     - 8
     - A lookup from port ``p`` to this cluster. Registered at edge 3.
   * - ``req_bank``
     - in
     - 24
     - Bank of each lookup.
   * - ``req_index``
     - in
     - 64
     - Slot of each lookup.
   * - ``req_plane``
     - in
     - 16
     - Valid plane (0 to 2) that the lookup reads.
   * - ``req_live``
     - in
     - 8
     - 0 when the epoch is not live. The lookup then misses.
   * - ``rsp_valid``, ``rsp_hit``
     - out
     - 8, 8
     - Response of each port, driven from edge 6.
   * - ``rsp_entry``
     - out
     - 1024
     - Entry of each port, 0 unless ``rsp_hit``.
   * - ``wr_valid``
     - in
     - 1
     - One write or plane-copy operation, registered at edge 4.
   * - ``wr_copy``
     - in
     - 1
     - 1: every bank copies plane ``wr_src_plane`` into ``wr_plane``.
   * - ``wr_bank``
     - in
     - 3
     - Write: bank.
   * - ``wr_set``, ``wr_slot``
     - in
     - 1, 8
     - Write: store ``wr_data`` at ``wr_slot`` and set the slot in
       ``wr_plane``.
   * - ``wr_clear``, ``wr_clear_slot``
     - in
     - 1, 8
     - Write: clear ``wr_clear_slot`` in ``wr_plane``.
   * - ``wr_plane``, ``wr_src_plane``
     - in
     - 2, 2
     - Planes of the operation.
   * - ``wr_data``
     - in
     - 128
     - Entry of a write.
   * - ``ret_valid``
     - in
     - 1
     - A retire read, registered one edge after the top issues it.
   * - ``ret_bank``, ``ret_word``
     - in
     - 3, 3
     - Bank and 32-slot word of the read.
   * - ``ret_plane_cur``, ``ret_plane_next``
     - in
     - 2, 2
     - The current and the next plane.
   * - ``ret_free_valid``, ``ret_free``
     - out
     - 1, 32
     - One edge after the read is registered: the slots of the word that are
       clear in both planes (bit ``k`` is slot ``32*word + k``).
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan. ``scan_out`` is 0 in the RTL.

A write's SRAM access and its plane update happen at edge 5, in the same slot
as the lookups that the top sampled at edge 1 of the same cycle. When ``set``
and ``clear`` name the same slot, the slot ends clear. A lookup reads its plane
at edge 5, before any update at that edge. The top sends a write only to a bank
with no lookup in that slot, and never two operations in one cycle.

The partition defines these cases, which the top never causes:

- a write and a lookup to one bank in one slot: the write takes the SRAM, and
  the lookup returns the word at ``wr_slot``, filtered by its own plane bit;
- a lookup with plane 3 misses;
- a copy whose source and destination are equal changes nothing;
- a retire read of bank ``BANKS`` or above returns an empty set;
- ``ret_free`` is 0 whenever ``ret_free_valid`` is 0.
