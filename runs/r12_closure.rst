R12: closure run from a clean checkout
======================================

One ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit bf54f26,
with an empty build folder, rebuilt both levels from the RTL to GDS, wrote the
hand-off views, and ran sign-off on the partition and then on the top. The
top's run failed on DRC, so make stopped before the project's scripts, which
were run on the same build right after. It took 2 hours 22 minutes for the
flows and sign-off, and the scripts about 12 minutes more. CI ran beside the partition's sign-off,
and a release run of the partition beside the top's flow. The hand-off views
were read back on the same build (``make handoff-check``, all 20 checks pass).

``--record`` makes each sign-off run write its figures to
``runs/signoff.csv`` instead of comparing them, so the record check of both
runs reads N/A. The file as written by this run is committed with it, and
later runs compare against it.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL pool (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

Results
-------

=====================================  ===================  ===================
Item                                   Partition            Top
=====================================  ===================  ===================
Setup, SS (ps)                         +35.4                +26.7
Hold, FF (ps)                          +13.9                +3.1
Static drop, VDD                       0.47% (3.30 mV)      1.09% (7.64 mV)
Static drop, VSS                       0.53% (3.69 mV)      1.12% (7.82 mV)
Power (mW)                             62.6                 335.5
Placed cells                           37,570               41,099
Cell area (um2)                        5,491                6,022
DRC, LVS, router faults                pass, pass, 0        fail (M4.W.3), pass, 0
=====================================  ===================  ===================

The two drops add to 1.56% on VDD and 1.65% on VSS of the 2.5% budget, each
level inside its own share (0.75% and 1.75%). The top's worst drop is now
set by the partitions again, at 7.64 mV (VDD) and 7.82 mV (VSS), as the estimate of R11 gave.

Port budgets
------------

The top's final stage found 16 partition pins under 10 ps of budget margin on
its own extraction and repaired each to a positive slack against a margin of
10 ps (from ``6_report.log``)::

   port budget: u_cluster0/wr_data[65] margin -32.1 ps, slack for the repair -42.1 ps
   port budget: u_cluster3/ret_free_valid margin -47.9 ps, slack for the repair -57.9 ps
   port budget: u_cluster0/wr_data[65] after the repair, slack 62.0 ps
   port budget: u_cluster3/ret_free_valid after the repair, slack 5.7 ps

Project scripts
---------------

The recipe of ``make signoff`` stops when a sign-off run fails, so the scripts
were run with ``make -k signoff-scripts`` on the same build right after it.

================================================  ====================================================
Script                                            Result
================================================  ====================================================
Four-state simulation after reset                 pass, 0 unknown samples in 3,000 cycles
Scan shift, partition                             pass, 4 chains, 6,145 flops, 0 errors
Scan shift, top with partitions                   pass, 20 chains, 32,947 flops, 0 errors
Flat timing, both levels with their SPEF          pass: setup +26.6 ps (func SS), hold +9.9 ps (FF)
Clock arrival at partition port registers         pass: 18.2 ps from the mean, spread 28.3 ps (SS)
Partition port budgets, four placements           **miss**: ret_free[9] of MY by 9.0 ps
Layout targets                                    pass: SLVT 1.7%, 11.0%, 3.7%; 52.98%; 11.88 um
================================================  ====================================================

Worst flat paths, both levels with sign-off's SPEF of R12 (from the flat
timing script's reports, slack in ps)::

   func SS setup  u_engine.u_allocator.follow_source[17] -> u_engine.u_allocator.second_bit[16]   26.6
   func SS setup  u_engine.u_allocator.follow_source[17] -> u_engine.u_allocator.second_bit[71]   30.4
   func FF hold   u_engine.u_allocator.refilling[8] -> u_engine.u_retire.outstanding[2]          9.9
   func FF hold   u_engine.u_allocator.refilling[9] -> u_distribution_north.index_n[14]         13.6

The least setup margins of the port budgets were +51.5 ps (R0), -9.0 (MY),
+30.4 (MX) and +4.7 (R180), and the least hold margins +26.0, +22.7, +28.8
and +28.9 ps.

Open items
----------

Two items are open and stand in ``signoff/pending``.

- DRC, rule M4.W.3, 1005 markers in the 256 windows that the deck ran. They
  are the 216 x 96 nm M4 pads of the M4-to-M5 vias that the partition's grid
  puts on the bank supply pins (96 nm tall, 2,191 vias a partition). A height
  of 96 nm is an even multiple of M4's 24 nm minimum width, which the rule
  bars. The 0.12 um straps gave 24 nm pads there. The partition's own run does
  not judge this rule, because stock blocks with these macros break it too,
  so it shows only at the top. A trial on the floorplan showed that neither
  one row of cuts nor the kit's default via rule changes the pad height, so
  the fix still has to be found: a pad narrower than the pin, or no via on
  the bank pins where the straps cross them.
- Port budgets, ret_free[9] of the MY copy, 9.0 ps over. The top's budget
  repair measures output margins on the flow's own extraction and from the
  views' mean clock arrival, and read this pin at 10 ps or more, so it was
  not repaired. Input pins read pessimistic there and output pins optimistic.


Not run or not judged
---------------------

- Sign-off's DRC ran on a sample of windows, as it does for every run of a
  block this size; its own note gives the count.
- The release bars were applied to the partition only, in a separate run on
  this build (``SIGNOFF PASS cluster: 29 passed``).
