Sabal-TUE design review
=======================

The plan was reviewed by people who had no part in it, working concrete cases
through it step by step and reporting only faults they could show. DR rows are
the findings on the plan, SR rows the cases of a second review, and C rows the
later changes to the architecture. Test names are runs of the testbench. The
protocol model and the pipeline model are the two Murphi models that
``make model`` runs.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 26 18

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1. Clock-arrival budget looser than sign-off
     - The plan allowed 100 ps of spread at partition port registers. Arrivals
       at 0 and 90 ps sit 45 ps from their mean, past the 44 ps (5% of the
       period) that sign-off allows.
     - Serious
     - Every partition port register, and every top register on a path to one,
       within 40 ps of the mean, measured flat over all four copies.
     - Flat clock-arrival script on extracted parasitics; sign-off clocks check
       at both levels
   * - DR-2. Old epoch drained before its last start strobe is counted
     - With the switch idle (count 0), a commit changes ``epoch_cur`` at edge
       T. A packet stamped at T carries the old epoch and is counted at T+2,
       but the tracker sees zero at T+1 and retires under it.
     - Serious
     - The interface states S, and a drain needs a zero count and at least
       S + 3 cycles since the commit.
     - ``dr2_boundary``; protocol model
   * - DR-3. A bank with no free slot deadlocks the commit
     - A bank with 6 free slots gets 7 replacing writes in one batch. The
       seventh waits for a slot that only the next commit can free, the commit
       waits for the seventh, and ``cfg_in_ready`` stays low until reset.
     - Serious
     - Such a write completes at once with status 1 and changes nothing.
     - ``dr3_full_bank``; protocol model
   * - DR-4. Retire through the one-port bitmap too slow and incoherent
     - ORing freed masks into the bitmap costs a read and a write per word,
       about 500 port cycles per 1,024-write batch, and the rate falls to 86
       to 88%. ORing into a word that is cached for allocation loses slots or
       hands out live ones, and a slot written and superseded in one batch
       leaks.
     - Serious
     - Retire reads each word's free set (clear in the current and next
       planes) and writes it over the bitmap word, with no read-modify-write,
       only while no allocation from that word is in flight. C5 tightens the
       rule.
     - ``dr4_reuse``; protocol model; ``workload`` (bitmap port occupancy)
   * - DR-5. Two valid planes stall writes for the whole drain
     - With two planes the next epoch's plane is the draining one, so writes
       stop from the commit until the drain ends. A 256-cycle drain per
       1,024-write batch leaves 80%.
     - Serious
     - Three planes (draining, current and next), so the next batch is written
       while the old epoch drains.
     - ``workload`` (``update_placed_pct`` at least 95, R = 256, a commit every
       1,024 writes)
   * - DR-6. One busy bank stalls the window
     - A processor looks up one bank every cycle. Four writes to that bank fill
       the window, nothing else is placed, and the commit behind them never
       takes effect. A batch that reloads one bank places in 75% of cycles.
     - Serious
     - The interface states I, and the traffic for which 95% holds (any four
       consecutive writes name four banks).
     - ``dr6_one_bank``; pipeline model (deadlock under I)
   * - DR-7. Reset under traffic corrupts the packet counts
     - Reset with 20 old-epoch packets in flight. Their end strobes after
       release either wrap a count, so the epoch never drains, or, with
       saturation, hide 10 new packets, so the first commit drains at once.
     - Serious
     - Counts saturate at zero, and no epoch drains for R cycles after reset.
       SR-1 showed this short, and C4 replaces it.
     - ``dr7_reset_commit``; ``reset_mid``
   * - DR-8. Partition pins do not fit the spine edge
     - A bank row running the full width blocks M1 to M4 over 84 um of the
       spine edge, leaving about 76 um for about 1,350 pins, 85% of the M4
       tracks.
     - Serious
     - The bank row stops at least 30 um short of the spine edge. ``rsp_``
       pins alternate between M2 and M4, and ``req_``, ``wr_`` and ``ret_``
       sit near the channel corner.
     - Floorplan check (pins per edge against tracks, sides, layers); first
       global route's congestion map
   * - DR-9. Bank pin channels crowded
     - A 12 um pin channel carries the wires and hold buffers of two banks at
       about 72% of its vertical tracks.
     - Minor
     - 14 um pin channels.
     - Congestion at the channel mouths after the first global route, in its
       run record
   * - DR-10. Cell estimates low
     - Two planes alone came to about 20,000 cells per partition, and the
       top's hold buffers and repeaters were left out.
     - Minor
     - Three planes budgeted at about 3,000 cells per bank, buffers counted
       after placement, and ``BANKS`` set from the first synthesis.
     - Cell count of the first synthesis; sign-off size check
   * - DR-11. Interface outputs against a late clock
     - Configuration outputs miss setup by 70 ps if the west registers carry
       the partitions' insertion delay and budgets count from the clock pin.
     - Minor
     - None to the budgets, because sign-off counts port budgets from the mean
       clock arrival. The interface registers are kept near that mean.
     - Sign-off port-budget and slack items on the top
   * - SR-1. Counts too low after a reset under traffic
     - 200 epoch-0 packets are in flight when reset ends and are never
       counted. One start and one end per cycle keep the count at 0. A commit
       at cycle 1,000 drains epoch 0 after S + 3 cycles, although its packets
       live up to R = 256 cycles, so the retire frees their superseded slots
       and old packets get wrong hits.
     - Serious
     - C4.
     - ``reset_uncounted``; protocol model
   * - SR-2. Commit published before a bank's plane copy
     - A batch writes only banks 0 to 6 of cluster 0 and keeps the write port
       busy. The per-bank copy of bank 7 waits, and the next commit publishes
       epoch 4's bits in that bank.
     - Serious
     - C1.
     - ``dr4_reuse``, ``full_banks``; pipeline model
   * - SR-3. Retire write-back after an allocation
     - A retire issued at t samples its word at t+2. An allocation from that
       word issued at t+1 sets its plane bit at t+3. The retire writes the
       stale free set at t+5, and the live slot is allocated again.
     - Serious
     - C5.
     - ``dr6_one_bank``; pipeline model
   * - SR-4. Permitted busy runs cut the update rate
     - Eight ports each hold a bank for 64 cycles, and every fourth write names
       a held bank. The four-deep window fills with blocked writes and about
       25% of cycles place a write.
     - Serious
     - C6.
     - ``busy_runs``; ``workload``
   * - C1. Plane copy broadcast at the commit
     - SR-2.
     - Serious
     - In the commit cycle the top sends one copy to all four partitions, and
       every bank copies the new current plane into the new next plane. It is
       a flip-flop update, so it needs no idle slot.
     - ``dr4_reuse``, ``full_banks``; pipeline model
   * - C2. Retire reads only the planes
     - No failing case. The plan read each word in an idle slot of its bank,
       but the planes are flip-flops, so the read needs no slot and no second
       scheduler. One read per cycle over the pool matches the single bitmap
       port.
     - None
     - Changed to simplify the engine.
     - ``dr4_reuse``; pipeline model; ``workload`` (bitmap port occupancy)
   * - C3. Summary bits replace the free count
     - No failing case. A count per bank cannot say which bitmap word holds
       free slots, so a refill could read an empty word. An 8-bit summary per
       bank can, and gives the exact no-slot condition that DR-3 needs (cached
       word empty, summary zero, no refill in flight).
     - None
     - Changed for exact no-slot detection.
     - ``dr3_full_bank``, ``bank_fill``; pipeline model
   * - C4. Trusted packet counts
     - SR-1, and DR-7.
     - Serious
     - Eight saturating counts with a trusted bit. A count is cleared when its
       epoch becomes next, and trusted if that is at least R cycles after
       reset. An untrusted epoch drains R + S + 3 cycles after its commit.
     - ``reset_uncounted``; ``dr7_reset_commit``; ``reset_mid``; protocol
       model
   * - C5. Retire blocking rules
     - SR-3.
     - Serious
     - No retire read of a word while an allocation from its bank or a refill
       of the word is in flight, and no allocation or refill from the word
       while its retire is in flight.
     - ``dr6_one_bank``; pipeline model
   * - C6. Busy-run limit B
     - SR-4.
     - Serious
     - I bounds progress only. The 95% rate is promised for busy runs of at
       most B = 4 cycles of one bank, and the update-rate run drives them at
       that limit.
     - ``busy_runs``; ``workload``
   * - C7. Two lookups to one bank in one cycle
     - No failing case. The plan called it a protocol error and left the
       outcome open, which cannot be verified.
     - Minor
     - The lower-numbered port is served, and each higher one gets a miss with
       ``valid`` at 1.
     - ``errors``

Eight-bank derivative
---------------------

The plan of the derivative (``BANKS`` = 8, cells ``cluster_b8`` and
``pool_b8``) had a review of its own, by a reviewer who had no part in it and
read the statement of work, the plan and release 1.0's records. Run names are
those of the run table.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 26 18

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-12. One bank row at 8 banks not expected to close
     - An earlier 8-bank placement reached +58.5 ps with ideal clocks and 3.5%
       overflow, and the 6-bank partition lost about 80 ps to sign-off. The
       plan left out the longest leg, from the ``wr_`` register to the far pin
       channel, and its fallback (banks two high) did not fit its outline.
     - Serious
     - The arrangement is chosen by trial placement at 8 banks, judged on the
       request, write and response legs and on the pin channels, before the
       outline is fixed.
     - R15 (one row, two high, and bank regions); R16 (first full pass)
   * - DR-13. The two configurations could not be built side by side
     - ``BANKS`` was a local parameter of one package, so an 8-bank build
       either edited the frozen package or compiled a second one beside it,
       and both emitted cells named ``cluster`` and ``pool`` of different sizes.
     - Serious
     - One package file per configuration in explicit file lists, cells named
       ``cluster_b8`` and ``pool_b8`` under the ``BANKS_8`` flag, and
       ``pool_b8`` reading only ``cluster_b8``'s views and run.
     - R17 (release netlists and final DEFs equal R14's); ``pool_b8``'s levels
       check in R16
   * - DR-14. Outline fixed by what the first layout needed
     - The plan added the derivative's outline only after its first full pass.
     - Serious
     - The outline is derived at the first synthesis from the 53% rule and
       the chosen arrangement, and frozen with the first full pass.
     - Specification, section Eight-bank derivative; layout targets script
       on R16
   * - DR-15. Power re-plan pointed the wrong way
     - The plan said the straps grow longer. They run north-south, so a wider
       partition only gets more of them. The partition's exposure is local,
       at the write-bus drivers atop the pin channels.
     - Serious
     - Keep the 10.8 um pitch, feed the pin-channel rows from both ends as in
       release 1.0, and read the partition's drop there first.
     - ``cluster_b8``'s static drop in R16, with its worst node
   * - DR-16. Far bank and cell estimates
     - The far bank is about 197 um from the spine edge, and the cells about
       37,000 per partition and 23,000 in the top.
     - Minor
     - Fixed in the plan.
     - R15 (36,704 and 23,448 cells at synthesis, as sign-off counts them)
   * - DR-17. Partition power under-estimated
     - A bank draws its Liberty power on top of its 6 mW in sign-off.
     - Minor
     - Fixed in the plan (about 80 mW a partition).
     - ``cluster_b8``'s sign-off power in R16
   * - DR-18. ``scan_out`` budget sized for 230 um
     - The chain outputs of an east copy run about 277 um to the west scan
       pins, which leaves about +10 ps of the 650 ps budget before repair.
     - Minor
     - Derive the budget and the stitch again.
     - Port budgets script in all four placements on R16
   * - DR-19. Logic for a bank number of ``BANKS`` or more unreachable
     - At 8 banks a 3-bit bank number never reaches ``BANKS``.
     - Minor
     - Stated in the derivative's sign-off configurations only. Sign-off
       leaves that constant logic out of coverage and replaces a mutant in it
       once proved, so no exclusion is listed (one would match nothing).
     - ``cluster_b8`` and ``pool_b8`` coverage and mutant checks
   * - DR-20. Both layouts in CI would pass its 20 minutes
     - Layout of both configurations in CI.
     - Minor
     - CI adds the derivative's testbench only; its layout has its own target
       (``make signoff-b8``).
     - CI's time on a clean checkout
   * - DR-21. Registered reset at the lookup port registers drops a request
     - A change proposed for the reset path of the eight-bank top (R16) gated
       the lookup valid bits with ``rst_q`` in place of the pin. A request
       sampled at the first edge with ``rst_n`` at 1 would then never be
       answered, unlike in release 1.0.
     - Serious
     - The derivative takes the valid bits ungated. The distribution
       registers reset from ``rst_q`` and drop a request sampled in reset one
       edge later, so every port behaves as in release 1.0.
     - Reset runs of the testbench at 8 banks
   * - DR-22. When each unit leaves reset is not stated
     - The reset section gave the edges for the first request only.
     - Minor
     - A table in the specification's reset section gives each unit's reset
       input, the edge at which it leaves reset and the first input taken.
     - Reset runs of the testbench
   * - DR-23. Splitting the valid-plane read across the edge-5 register
     - Proposed for the partition's setup miss of R16. It moves a pipeline
       register, and nothing showed that the split register would land near
       the planes. The planes spread because the shared set and keep lines
       join the same bit of every bank.
     - Serious
     - Not done. Each bank of the derivative decodes its own slot lines from
       its own copy of the operation registers, which changes no edge.
     - Trial placement R18 (plane read +65.1 ps, overflow 338); sign-off of
       ``cluster_b8``
