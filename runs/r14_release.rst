R14: release run of 1.0
=======================

R14 is one uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` on a clean
clone of commit 30b0890, with an empty build folder. It synthesized both
levels, laid out the partition and then the top to GDS, wrote the hand-off
views, ran sign-off on the partition and on the top, and then every project
script. Make ended with exit 0 after 2 hours 15 minutes on 15 cores. The
release runs of both levels (``signoff run --release``, each with its own
output folder) then ran on this build, and ``make handoff-check`` read its
views back.

Commit 30b0890 differs from R13b's commit 4f5e331 only in records and
documents, so R14 repeats R13's layout: the flow ran at fixed thread counts,
the final DEF of each level is byte for byte that of R13, and every figure
below equals R13's. The top's final stage again put a buffer
on ``cfg_in_valid`` (``port buffer: cfg_in_valid had none, now
port_buffer27830``), and the budget repair again mended ``scan_out[1]`` of
``u_cluster1`` (from -14.2 to +4.0 ps of repair slack). The layout pictures
of R14 equal R13's pixel for pixel.

Verdicts
--------

.. code-block:: text

   R14      SIGNOFF PASS cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   R14      SIGNOFF PASS pool: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   release  SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release  SIGNOFF PASS pool: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``--record`` runs wrote ``runs/signoff.csv`` again, with the same content
as R13's. The release runs' record check compared their figures with it
(cluster: 21 of 21 within their bounds; top: 22 of 22).

Results
-------

=====================================  ===================  ===================
Item                                   Partition            Top
=====================================  ===================  ===================
Setup, SS (ps)                         +25.2                +36.5
Hold, FF (ps)                          +11.3                +5.9
Static drop, VDD                       0.72% (5.05 mV)      1.09% (7.65 mV)
Static drop, VSS                       0.67% (4.71 mV)      1.12% (7.83 mV)
Power (mW)                             62.7                 336.3
Placed cells                           37,809               40,678
Cell area (um2)                        5,493                6,027
DRC, LVS, router faults                pass, pass, 0        pass, pass, 0
=====================================  ===================  ===================

Project scripts
---------------

``make -k signoff-scripts``, run by ``make signoff`` after the top's verdict:

================================================  ====================================================
Script                                            Result
================================================  ====================================================
Four-state simulation after reset                 pass, 3,000 cycles after a reset of 4 cycles
Scan shift, partition                             pass, 4 chains, 6,145 flops, 64 bits through each
Scan shift, top with partitions                   pass, 20 chains, 32,947 flops, 64 bits through each
Flat timing, both levels with their SPEF          pass: setup +35.9 ps (func SS), hold +11.3 ps (FF), shift setup +6.26 ns
Clock arrival at partition port registers         pass: 20.8 ps from the mean, spread 32.2 ps (SS); 22.8 ps, 34.2 ps (FF)
Partition port budgets, four placements           pass: least setup +43.8 (R0), +36.9 (MY), +28.9 (MX), +38.0 ps (R180); hold +23.3 ps
Layout targets                                    pass: SLVT 4.8%, 11.3%, 6.2%; 52.98%; 11.88 um
================================================  ====================================================

Excerpt of the log::

   FIGURE flat_setup_slack_func_SS_ns 0.0359
   FLAT PASS: setup in func at SS
   FIGURE flat_hold_slack_func_FF_ns 0.0113
   FLAT PASS: hold in func at FF
   CLOCK ARRIVAL PASS
   u_cluster2 (MX) setup: least margin 28.9 ps at ret_free_valid
   PORT BUDGETS PASS
   SCAN SHIFT PASS: 20 chains, 32947 flops, 64 bits through each
   LAYOUT TARGETS PASS

``make handoff-check`` on this build read back all 20 views without a fault
in 6 minutes, for example::

   HANDOFF LEF cluster.lef: cluster 174.528 x 152.820 um, 1370 signal pins, supply pins VDD VSS, 11 obstructions on LVTN LVTP M1 M2 M3 M4 M5 RVTN RVTP SLVTN SLVTP
   HANDOFF SDC pool_func.sdc on pool.v: clock clk 888 ps, read without warnings, every endpoint constrained

Protocol models
---------------

``make model`` on the same checkout ended with exit 0, with the state counts
of R13: epochs 1,692,345 states (122 s), engine 2,062,921 (75 s), engine with
a window of three 1,477,924 (61 s). The hazard runs were not repeated; the
models are unchanged since R13, whose record gives them.

Times
-----

=======================================  ==========
Step                                     Minutes
=======================================  ==========
Partition, RTL to GDS and views          6
Partition sign-off                       20
Top, RTL to GDS and views                37
Top sign-off, beside a release run       71
Project scripts                          2
Partition release run, beside the top    61
Top release run                          81
=======================================  ==========

Not run or not judged
---------------------

- Sign-off's DRC ran on a sample of windows, as it does for every run of a
  block this size (58 of 288 for the partition, 256 of 1,280 for the top).
- Sign-off's mutant check passed with six surviving mutants over both levels,
  named in the README. Tests added after this release catch some of them;
  they change no design file and do not alter this build.
