R22: release 1.0 signed off with the static drop at SS
======================================================

The locked limits of every level now name the SS corner (0.63 V, 100 C) in
their power table, so sign-off takes the static drop as a share of 0.63 V
where it had used the typical corner and 0.70 V. R22 runs release 1.0's
configuration through sign-off again under those limits, with the hand-off
SDC written from each mode's file list and flat hold judged at SS as well.

How it ran
----------

The machine's build folder was empty. ``make cluster-gds cluster-views
pool-gds pool-views`` (6 threads) built both levels at commit 2810d86, and
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` then ran sign-off on
both levels and every project script at commit 7f38a95. The commits between
change the flat timing script, the hand-off SDC rule and documents, which no
layout stage reads, so the layout was not built again. Both synthesized
netlists and both final DEFs are byte for byte those of R14:

===========================  ==========================================  ============
File                         SHA-1                                       Equal to R14
===========================  ==========================================  ============
Partition netlist            5ea88af1834451e9ab97f74de8b60fdfed04dad7    yes
Top netlist                  e4891b98da9995e3da7863cd335442da36543a13    yes
Partition final DEF          4582fd6613650ac2c94ff04c904aec7fd324f89c    yes
Top final DEF                3a526097dbb147fa9584e4c40ea325ee6725c9a3    yes
===========================  ==========================================  ============

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pool: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off's release bars on the same build, each in its own folder
(``signoff run signoff/cluster.toml --release --out build/release/cluster``,
then the same for the top):

.. code-block:: text

   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pool: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure that ``--record`` wrote equals R14's but the power, which is
now taken at SS: 61.69 mW for the partition (62.73 at TT) and 325.3 mW for
the top (336.3 at TT).

Static drop at SS
-----------------

=========  ======================  =================  =================  =================
Level      Share (mV at 0.63 V)    VDD                VSS                R14, at 0.70 V
=========  ======================  =================  =================  =================
Partition  0.75% (4.725 mV)        0.719% (4.53 mV)   0.669% (4.22 mV)   5.05 and 4.71 mV
Top        1.75% (11.025 mV)       1.328% (8.36 mV)   1.358% (8.55 mV)   7.65 and 7.83 mV
Together   2.5% (15.75 mV)         2.047%             2.027%
=========  ======================  =================  =================  =================

The partition's drop in mV fell at SS (its cells draw less), and the top's
rose (the macros' fixed power draws more current at 0.63 V). The
partition's worst point is ``rebuffer5913`` at (72.144, 143.37) um, as at
TT, 0.19 mV inside its share; no grid repair was needed, so the layout is
R14's.

Flat timing
-----------

The flat sessions at SS now report hold beside setup:

.. code-block:: text

   FIGURE flat_setup_slack_func_SS_ns 0.0359
   FIGURE flat_hold_slack_func_SS_ns 0.0199
   FIGURE flat_hold_slack_func_FF_ns 0.0113
   FIGURE flat_setup_slack_shift_SS_ns 6.2636
   FIGURE flat_hold_slack_shift_SS_ns 0.0199
   FIGURE flat_hold_slack_shift_FF_ns 0.0113

The twenty worst hold paths at SS all run from ``hdr_in`` or into the south
response merge at the top, none across a partition boundary; the worst is
``hdr_in[117]`` into ``u_header.stage_west[117]``. Sign-off's own hold at SS
on that path, with the limits' port driver, is +9.3 ps. ``make
flat-hold-case``, which raises the hold uncertainty to 300 ps in a copy of
the func constraints, gives ``FLAT MISS: hold slack in func at SS is -272.1
ps``, as it must.

The other project scripts gave R14's figures: clock arrival 20.8 ps from
the mean, spread 32.2 ps (SS); port budgets least setup +28.9 ps (MX), least
hold +23.3 ps (R0); scan shift 4 chains of 6,145 flops and 20 chains of
32,947 flops without error; four-state run with 0 unknown samples; SLVT
6.2% in all; starting utilization 52.98%, channels 11.88 um; the cell
groups add up to sign-off's counts (37,809 and 40,678 cells). ``make
handoff-check`` then read back every hand-off view of both levels without a
fault.

Hand-off SDC
------------

The func SDC of both levels is now ``cluster_func.sdc`` (or
``pool_func.sdc``) followed by ``scan_off.sdc``, as sign-off reads them. On
the func SDC that the old rule had copied, the hand-off check fails with
``HANDOFF FAIL: cluster_func.sdc is not the func mode of
signoff/cluster.toml (constraints/cluster_func.sdc +
constraints/scan_off.sdc)``; on the new one it passes and reads the file on
the routed netlist without warnings, with every endpoint constrained.
