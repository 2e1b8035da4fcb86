# Sabal-TUE

Sabal-TUE is one shared table-memory pool of a switch. Eight match-action
processors each look up one 128-bit entry per cycle in 24 banks spread over
four hardened cluster partitions, and every lookup is answered exactly eight
cycles later. An update engine takes table writes from an in-band
configuration stream, places each one in a cycle in which its bank has no
lookup, and publishes a whole batch at once by moving the switch to a new
epoch. A neighbour's 512-bit header bus crosses the block with two register
stages. The block is built in ASAP7 at 1.125 GHz (888 ps).

![The routed top level](doc/images/pool.png)

The routed top level, with its four partitions (NW, NE, SW, SE) drawn as
blocks around the central spine. A second picture shows the routed
partition with its row of six banks (in the same folder). Both pictures are made by the flow's
picture scripts (`make pool-final`, `make cluster-final`) and scaled down.

## Targets and results

Figures come from the runs named; the run records are in `runs/`. Paths into
the bank macros rest on their typical-only views with a 10% derate, so their
slack is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 888 ps | partition: setup +24.0 ps, hold +12.5 ps (FF) at sign-off; top: not yet routed to sign-off, -305 ps at placement | R03b, R04 |
| Uncertainty | 27 ps setup, 8 ps hold | in the SDC of both levels; sign-off's sdc check passes on both | R03b, CI early runs |
| Port delays | 355, 445, 485 ps | in the SDC; sign-off's early run on the top passes its sdc check | CI early run |
| Lookup latency | equal for every bank, at most 8 | 8 cycles minimum and maximum in every bench run | bench |
| Update rate | at least 95% with all ports busy | 98.5% (workload), 96.3% at busy runs of B = 4 cycles | bench |
| Skew at partition port registers | 100 ps (40 ps of the mean) | partition: within 15.0 ps of the mean at SS; flat over the four copies not yet measured on a routed top | R03b |
| SLVT share | at most 28% | partition 5.3%; top 8.5% at placement | R03b, R04 |
| Partition starting utilization | 53% | 53.0% | R02c |
| Static IR drop | 2.5% (1.25% per level) | partition 0.62% (4.3 mV); top not run | R03b |
| Plain channels | at most 12 um | 11.88 um | R04 |
| Cells | about 126,000 | 132,800 synthesized (4 x 28,969 + 16,907); 36,345 placed per partition | R01, R03b |
| SRAMs | 37 at 8 banks | 29 at BANKS = 6 | R01 |

## Status

The design is **not signed off**. Its state at this commit:

- The full-size RTL of both levels (four partitions at `BANKS` = 6, 29 SRAMs)
  passes all eleven runs of the self-checking testbench, including one run
  for each serious plan-review finding and for the four cases of the second
  review. The two protocol models run clean (`make model`).
- The partition is routed to GDS with its hand-off views. In its last whole
  sign-off run every check passed but `mutants` (22 of 30 caught, needs 26; a later mutants run with the full-bank bench run caught 28 of 30 and 20 of 20 control)
  and `record`; `power` and `ir` passed in a separate run of the same
  layout. It is not signed off until one whole run passes.
- The top is placed, clock-tree built and routed by its flow, but has had no
  sign-off run yet. Its placement missed 888 ps by 305 ps, on scan-input paths
  into the partitions and an engine path that has since been pipelined.
- At the top level the bench and its mutants pass in sign-off (the CI
  checks), and the early constraint checks pass on both levels.
- Every known miss is in the sign-off folder's pending list with its figure.
  The project's own scripts run with `make signoff-scripts`.

`BANKS` is 6 rather than the planned 8, because 6 comes nearest the required
126,000 cells (run R01); the pool therefore holds 29 SRAMs, not 37.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | What CI runs: the testbench through sign-off, the partition through placement with its gates, equivalence, sign-off's early checks and the floorplan check. This is the test command. |
| `make bench` | The testbench on the RTL through sign-off's bench check. |
| `make model` | The two protocol models (needs Debian's `rumur`). |
| `make signoff` | Every level from a clean checkout to GDS, the sign-off runs and the project's own scripts. |
| `make handoff` | The hand-off views under `build/handoff/`. |

`build/` is a scratch folder and is never committed; it may be a link to a
larger disk.

The flow needs the installed `signoff` command, which is the project's
sign-off, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator
and KLayout, and four team tools for synthesis, place and route, simulation and
equivalence. The `tools/` folder names them with their versions and the step that each
runs.

## Documents

The documents in `doc/` are *Sabal-TUE specification* (the plan, with its
floorplan and clocking), *Sabal-TUE interface* (everything seen at the ports,
to verify from), *Sabal-TUE integration notes* and *Sabal-TUE design review*.
`runs/` holds the table of runs and a record of each run that decided
something, and the sign-off folder holds the configurations, the locked limits
and the list of pending items with their figures.
