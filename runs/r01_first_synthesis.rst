R01: first synthesis and the choice of BANKS
============================================

The first synthesis of the full-size RTL set ``BANKS``. Both levels were
synthesized at the SS corner with the RVT library, the macros' typical views
with a 10% derate, 888 ps, 27 ps of setup uncertainty and a 5% derate. The
constraints were trial ones, with the partition's port delays at 300 ps, so the
slack figures of this run are estimates and only the cell counts decided
anything.

====================  ==========  =========  ================================
Level                 Cells       Flops      Note
====================  ==========  =========  ================================
cluster, BANKS = 8    34,233      7,735      6,144 of the flops are plane bits
cluster, BANKS = 7    29,913      6,940
cluster, BANKS = 6    26,681      6,145
pool (cluster boxed)  18,450      7,699      update engine included
====================  ==========  =========  ================================

A bank costs about 3,780 cells, of which about 2,900 are its valid planes (768
flops, their next-state gates, the copy selects and the lookup and retire
reads). The totals are:

=====  ===============  ==============================
BANKS  Pool total       Against 126,000
=====  ===============  ==============================
8      155,400          +23%
7      138,100          +10%
6      125,200          -1%
=====  ===============  ==============================

We set ``BANKS`` to 6. The pool then holds 24 banks and 29 SRAMs (24 banks, four
staging regfiles and the bitmap) in place of the plan's 32 and 37. Capacity
drops to 6,144 entries, and the update-rate margin shrinks because every bank
is busier; the workload run measures it at the busy-run limit B.

Not run here: placement, and the project's own constraints, which came later.
The top's count was taken with the engine's first version, whose worst path
missed 888 ps by 155 ps (retire bank select to the scheduler's clear field).
