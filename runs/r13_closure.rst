R13: closure run and release 1.0
================================

R13 rebuilt both levels from a clean clone with an empty build folder, in two
steps on one build:

- R13a: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
  d38c3e0. It rebuilt both levels from the RTL to GDS, wrote the hand-off
  views, and ran sign-off on the partition (passed) and then on the top. The
  top failed on one electrical item and on a stale pending row, so make
  stopped before the project's scripts.
- R13b: the checkout was moved to commit 4f5e331, which changes only the top's
  final-stage script and removes the stale row. On the same build, make redid
  the top from its final stage (``make pool-gds pool-views``, starting from the
  saved routed database ``5_route.odb``), and sign-off ran on the top again with
  ``--record``, then ``make -k signoff-scripts``. The partition's files are the
  same in both commits, so its R13a build and sign-off stand for 4f5e331.

The release runs (``signoff run --release``) of both levels ran on this build
too, each with its own output folder outside ``build/signoff``: the
partition's beside the top's flow of R13a (34 minutes), and the top's beside
R13b's sign-off run, on R13b's GDS (2 hours). A release run applies every
check and the release bars, and its record check compared the figures with
``runs/signoff.csv`` as R13 wrote it (22 of 22 within their bounds).

Verdicts
--------

.. code-block:: text

   R13a  SIGNOFF PASS cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   R13a  SIGNOFF FAIL pool (not signed off): 27 passed; failed: drc, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   R13b  SIGNOFF PASS pool: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   release  SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release  SIGNOFF PASS pool: 30 passed; not applicable: frozen, antenna, rebuilt, faults

R13a's two top failures:

- ``electrical``: ``port_buffers: 1 ports meet logic with no buffer or pad
  between: cfg_in_valid``. The port's inverter stood in the placed database
  (``3_place``) and after the tree, and the repair after global routing merged
  it into an AND2 gate (``5_1_grt`` on). The top's final stage now checks every
  used port after its last repair and puts a buffer back where one is missing;
  in R13b it put one on ``cfg_in_valid`` and routed it with no router fault.
- ``drc``: ``pending/rule/M4.W.3: nothing fails under the pending row``. The
  deck found no M4.W.3 marker, so the row was removed. Every other rule that
  the deck judges had no marker.

Results
-------

=====================================  ===================  ===================
Item                                   Partition (R13a)     Top (R13b)
=====================================  ===================  ===================
Setup, SS (ps)                         +25.2                +36.5
Hold, FF (ps)                          +11.3                +5.9
Static drop, VDD                       0.72% (5.05 mV)      1.09% (7.65 mV)
Static drop, VSS                       0.67% (4.71 mV)      1.12% (7.83 mV)
Power (mW)                             62.7                 336.3
Placed cells                           37,809               40,678
Cell area (um2)                        5,493                6,027
Port skew at SS (ps from the mean)     10.6                 12.9
DRC, LVS, router faults                pass, pass, 0        pass, pass, 0
=====================================  ===================  ===================

The partition's drop rose from R12's 0.47% and 0.53% to 0.72% and 0.67%
against its 0.75% share. Its worst node in both nets is a repeater in the
core's top row (72.1 um, 143.4 um), where this layout placed it; the grid and
the via cuts are those of R12, since the pad trim changes only M4 outside the
cuts. The margin to the share is 0.03 points on VDD, which a later layout
could use up: this is the partition's weakest item.

Via pads on memory pins
-----------------------

The fix for R12's M4.W.3 markers: a hook after each level's power grid draws
every M4-to-M5 via whose M4 pad is an even multiple of 24 nm tall again with
its pad cut back to its two rows of cuts, 82 nm. The flow logs show it at
both levels::

   macro pin vias: via4_5_216_96_2_1_250_58 has an M4 pad 96 nm tall, drawn again as via4_5_216_96_2_1_250_58_trim (82 nm)
   macro pin vias: 2190 drawn again     (partition)
   macro pin vias: 888 drawn again      (top, staging memories)

The top's own memory grid had such pads too (888), which R12 had not told
apart from the partition's. A count of M4 edges of an even-multiple height in
each GDS of this build (a short KLayout probe, not kept in the repository,
which flagged a 96 nm pad and passed an 82 nm one on a test layout) found
none, against 1,776 in a top built at aa1cf4d without the top's hook.

Port budgets
------------

The top's budget repair now counts from the partition's mean clock tree, which
its slow timing-view session writes, and takes an output's required time from
one transition. The mean tree came within 1 ps of the view's clock-tree arcs
(``port budget: mean tree -0.7 ps after the shortest, -0.8 ps before the
longest``), so the correction that mattered is the required time. In a build
of aa1cf4d, the repair's table and the flat check agreed on the output pins
``ret_free_valid`` (18.7 against 16.9 ps, 31.1 against 28.4, 24.7 against
24.7); input pins still read 20 to 30 ps worse in the repair than flat, which
only repairs more than needed. In R13 the repair found one pin under 10 ps::

   port budget: u_cluster1/scan_out[1] margin -4.2 ps, slack for the repair -14.2 ps
   port budget: u_cluster1/scan_out[1] after the repair, slack 4.0 ps

Project scripts
---------------

``make -k signoff-scripts`` ran on the build right after R13b's sign-off run
(from the commit 4f5e331), and every script passed:

================================================  ====================================================
Script                                            Result
================================================  ====================================================
Four-state simulation after reset                 pass, 0 unknown samples in 3,000 cycles
Scan shift, partition                             pass, 4 chains, 6,145 flops, 0 errors
Scan shift, top with partitions                   pass, 20 chains, 32,947 flops, 0 errors
Flat timing, both levels with their SPEF          pass: setup +35.9 ps (func SS), hold +11.3 ps (FF), shift setup +6.26 ns
Clock arrival at partition port registers         pass: 20.8 ps from the mean, spread 32.2 ps (SS); 22.8 ps, 34.2 ps (FF)
Partition port budgets, four placements           pass: least setup +43.8 (R0), +36.9 (MY), +28.9 (MX), +38.0 ps (R180)
Layout targets                                    pass: SLVT 4.8%, 11.3%, 6.2%; 52.98%; 11.88 um
================================================  ====================================================

Worst flat paths, both levels with sign-off's SPEF of R13 (from the flat
timing script's reports, slack in ps)::

   func SS setup  cfg_cpl_ready (input port) -> u_engine.u_completions.head[9]                          35.9
   func SS setup  u_engine.u_allocator.follow_source[18] -> u_engine.u_allocator.top_bit[100]           36.0
   func FF hold   u_cluster0/bank[5].table_bank.index[7] -> u_cluster0/bank[5].table_bank.index[5]      11.3
   func FF hold   u_cluster1/bank[5].table_bank.index[7] -> u_cluster1/bank[5].table_bank.index[5]      11.3

Excerpt of the port-budget script, least margin in each placement::

   u_cluster0 (R0) setup: least margin 43.8 ps at wr_data[65]
   u_cluster0 (R0) hold: least margin 23.3 ps at rst_n
   u_cluster1 (MY) setup: least margin 36.9 ps at scan_out[1]
   u_cluster1 (MY) hold: least margin 35.2 ps at rst_n
   u_cluster2 (MX) setup: least margin 28.9 ps at ret_free_valid
   u_cluster2 (MX) hold: least margin 32.0 ps at req_valid[2]
   u_cluster3 (R180) setup: least margin 38.0 ps at ret_free_valid
   u_cluster3 (R180) hold: least margin 25.4 ps at rst_n
   PORT BUDGETS PASS

The margins of each interface are in the integration notes. ``make
handoff-check`` read back all 20 hand-off views of this build without a fault
(LEF and Liberty in OpenROAD, GDS in KLayout, netlists with their SPEF and the
SDC in OpenSTA).

Protocol models
---------------

``make model`` ran on this machine at d38c3e0 (the models are unchanged since
their last edit): all three models end with ``No error found`` (epochs
1,692,345 states in 112 s, engine 2,062,921 in 65 s, engine with a window of
three 1,477,924 in 51 s). ``make -C protocol hazards`` removed one fix at a
time in 14 runs, and each failed with the error given for it.

Not run or not judged
---------------------

- Sign-off's DRC ran on a sample of windows, as it does for every run of a
  block this size (58 of 288 for the partition, 256 of 1,280 for the top).
- R13b is not a whole run from a clean checkout: the top's final stage was
  redone on R13a's build after a change to that stage alone.
