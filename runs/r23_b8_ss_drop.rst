R23: the derivative's static drop at SS and flat hold at SS
===========================================================

Under the locked limits that judge the static drop at the SS corner (0.63
V), the derivative's two levels were laid out again and judged for power and
drop, with the project scripts and the hand-off read-back on the same build.
The top is not signed off (its DRC and clock misses of R20 stand), so it had
no whole sign-off run.

How it ran
----------

The machine's build folder was empty. ``make CONFIGURATION=b8 cluster-gds
cluster-views pool-gds pool-views`` (8 threads) built both levels at commit
2810d86, which turns the partition's pin-end via removal of commit bdeed04
off again. The top's final DEF is R20's (SHA-1 150dcb8), so the layout is the
one released in release 1.1. On that build, at commit 7f38a95:

- ``signoff run signoff/cluster_b8.toml --only power,ir,parasitics,slack``
  and the same on ``pool_b8`` (4 jobs each);
- ``make CONFIGURATION=b8 -k signoff-scripts`` and ``make CONFIGURATION=b8
  handoff-check``;
- ``signoff run signoff/cluster_b8.toml -j 6 --record``, a whole run of the
  partition;
- ``signoff run signoff/pool_b8.toml --only power,ir --out
  build/signoff/pool_b8.ir`` after that whole run;
- ``signoff run signoff/cluster_b8.toml --release``.

The partition's whole run:

.. code-block:: text

   SIGNOFF PASS cluster_b8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and its release bars (``--release --out build/release/cluster_b8``):

.. code-block:: text

   SIGNOFF PASS cluster_b8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal R20's but the power, now at SS (82.65 mW against 83.87 at
TT), and the mutants, 30 of 30 with the partition's bench of 998e74a (R20's
recorded run read the bench of 63bd874).

Static drop at SS
-----------------

The top counts a partition's power from that partition's own run only when
the run is whole. The top's first power and drop run, beside the partition's
partial run, counted the partitions by their Liberty alone (82.7 mW in all,
VDD 1.10%, VSS 1.25%); that figure is not used. After the partition's whole
run the top counted each copy at 82.65 mW (413.3 mW in all):

=========  ======================  =================  =================  =================
Level      Share (mV at 0.63 V)    VDD                VSS                R20, at 0.70 V
=========  ======================  =================  =================  =================
Partition  0.75% (4.725 mV)        0.592% (3.73 mV)   0.519% (3.27 mV)   0.59%, 0.52%
Top        1.75% (11.025 mV)       1.418% (8.94 mV)   1.509% (9.51 mV)   1.17%, 1.26%
Together   2.5% (15.75 mV)         2.010%             2.028%
=========  ======================  =================  =================  =================

Both levels are inside their shares; no grid repair was needed.

Flat timing and the other scripts
---------------------------------

.. code-block:: text

   FIGURE flat_setup_slack_func_SS_ns 0.0130
   FIGURE flat_hold_slack_func_SS_ns 0.0252
   FIGURE flat_hold_slack_func_FF_ns 0.0036
   FIGURE flat_setup_slack_shift_SS_ns 6.1304
   FIGURE flat_hold_slack_shift_SS_ns 0.0252
   FIGURE flat_hold_slack_shift_FF_ns 0.0036

The worst hold path at SS runs from ``hdr_in[110]`` into
``u_header.stage_west[110]``; none of the twenty worst crosses a partition
boundary. Clock arrival (20.1 ps from the mean, spread 39.9 ps at SS), port
budgets (least setup +14.5 ps, MY ``scan_out[0]``; least hold +22.7 ps),
scan shift (4 chains of 7,879 flops, 20 chains of 40,619 flops, no error),
the four-state run (0 unknown samples), SLVT 11.7% and channels 11.88 um
gave R20's figures. Layout targets miss the partition's starting
utilization (54.56%), as listed in the pending list. The cell-group script
reads each level's placed cell count from a whole sign-off report: run again
after the partition's whole run, it counts the partition's 50,902 cells
(7,534.3 um2) as sign-off does, and fails on the top, which had only the
partial run (``build/signoff/pool_b8/report.json gives no placed_cells``).
The top's count, 42,451 cells (6,525.3 um2), is R20's.

``make CONFIGURATION=b8 handoff-check`` read back every view of both levels,
the func SDC as ``cluster_func.sdc`` or ``pool_func.sdc`` followed by
``scan_off.sdc``.
