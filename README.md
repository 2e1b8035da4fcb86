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

The routed top level of run R10, with its four partitions (NW, NE, SW, SE)
drawn as blocks around the central spine. A second picture shows the routed
partition with its row of six banks (in the same folder). Both pictures are
made by the flow's picture scripts (`make pool-final`, `make cluster-final`) and scaled down.

## Targets and results

Figures come from the runs named; the run records are in `runs/`. Paths into
the bank macros rest on their typical-only views with a 10% derate, so their
slack is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 888 ps | partition: setup +24.0 ps, hold +12.5 ps (FF) at sign-off; top: setup +37.9 ps, hold +12.1 ps (FF) at sign-off, placement +74.8 ps after repair | R08, R10 |
| Uncertainty | 27 ps setup, 8 ps hold | in the SDC of both levels; sign-off's sdc check passes on both | R08, R10 |
| Port delays | 355, 445, 485 ps | in the SDC; sign-off's sdc check passes on both levels | R08, R10 |
| Lookup latency | equal for every bank, at most 8 | 8 cycles minimum and maximum in every bench run | bench |
| Update rate | at least 95% with all ports busy | 98.5% (workload), 96.3% at busy runs of B = 4 cycles | bench |
| Skew at partition port registers | 100 ps (40 ps of the mean) | partition: within 14.9 ps of the mean at SS; flat over the four copies on the routed top: 22.3 ps from the mean, spread 33.8 ps (SS) | R08, R10 |
| Partition starting utilization | 53% | 53.0% (56.2% after the tree and repairs) | R02c, R08 |
| Static IR drop | 1.25% per level | partition 0.62%; top 2.25% (VDD, 15.7 mV) and 2.17% (VSS), at the partitions' middle rows: **open** | R08, R10 |
| Plain channels | at most 12 um | 11.88 um | R04 |
| Cells | about 126,000 | 136,900 synthesized (4 x 28,969 + 21,033); 36,345 placed per partition, 41,920 in the top | R01, R08, R10 |
| SRAMs | 37 at 8 banks | 29 at BANKS = 6 | R01 |

R08 is the partition's last whole sign-off run, which passed (`SIGNOFF PASS
cluster`); its figures are in `runs/signoff.csv`.

The project's own scripts (`make signoff-scripts`) measure what sign-off does
not. Each is shown failing on a bad case in `tests/cases`.

| Script | Limit | Measured | Run |
|---|---|---|---|
| Flat timing, both levels with their SPEF | setup and hold met in both modes | setup +26.5 ps (func SS), hold +12.1 ps (FF); shift setup +6.21 ns | R10 with R08 |
| Clock arrival at partition port registers, flat | 40 ps from the mean, 100 ps spread | 22.3 ps, spread 33.8 ps (SS); 25.0 ps, 39.5 ps (FF) | R10 with R08 |
| Partition port budgets, four placements | met | met; least margin +6.5 ps setup (MX, `ret_free_valid`), +26.3 ps hold | R10 with R08 |
| Scan shift through every chain, routed netlist | no error | partition: 4 chains, 6,145 flops; top with partitions: 20 chains, 32,947 flops; 0 errors | R08, R10 |
| Four-state simulation after reset | no unknown control output | 0 unknown samples in 3,000 cycles | RTL |
| SLVT share | at most 28% | 5.3% partition, 9.9% top, 6.3% together | R08, R10 |
| Partition starting utilization, channels | 53%, at most 12 um | 52.98%, 11.88 um | R08, R10 |

## Status

The partition is signed off. The top is **open** on one item: its whole
sign-off run (R10) ends with `SIGNOFF OPEN pool: 28 passed; open: ir`, the
static drop being in `signoff/pending` with its figure and cause. Its state
at this commit:

- The RTL is frozen at commit 5ee5177 with `BANKS` = 6 (29 SRAMs). Outline:
  die 399.11 x 319.14 um, partitions 174.53 x 152.82 um with a core of
  172.37 x 143.10 um at 53% starting utilization, spine 50.06 um, channels
  11.88 um. Since the freeze, CI runs sign-off's coverage check too.
- The full-size RTL of both levels passes all eleven runs of the
  self-checking testbench, including one run for each serious plan-review
  finding and for the four cases of the second review. The two protocol
  models run clean (`make model`).
- The partition is signed off: its whole sign-off run passes every check
  (R08), and its hand-off views are written from that layout.
- The top closes timing at sign-off (R10) and passes DRC, LVS, routing,
  power, the levels check and every other check but the static drop, which
  is 2.25% against 1.25% at the partitions' middle rows, where sign-off
  feeds each partition's 62.6 mW. It stands in `signoff/pending`. A denser
  M8 mesh lowered the drop in the estimate but would not route (R09).
- The project's scripts pass on the routed top of R10 with the partition of
  R08.
- In CI the bench, its coverage and mutants, the partition through placement,
  equivalence and the early constraint checks pass.

`BANKS` is 6 rather than the planned 8, because 6 comes nearest the required
126,000 cells (run R01); the pool therefore holds 29 SRAMs, not 37.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | What CI runs: the testbench with its coverage and mutants through sign-off, the partition through placement with its gates, equivalence, sign-off's early checks and the floorplan check. This is the test command. |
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
