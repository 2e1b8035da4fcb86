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

The routed top level of run R14, with its four partitions (NW, NE, SW, SE)
drawn as blocks around the central spine. A second picture shows the routed
partition with its row of six banks (in the same folder). Both pictures are
made by the flow's picture scripts (`make pool-final`, `make cluster-final`) and scaled down.

## Release 1.1

Release 1.1 adds the eight-bank derivative, `cluster_b8` and `pool_b8`, beside
release 1.0, which it leaves as it was. The derivative was built in run R20
on a clean clone of commit 4d90c6f, which was moved forward to 998e74a
before the top's sign-off. The commits in between change only sign-off's
pending list and the testbench, so no stage of the layout ran again, and
the sign-off runs read the testbench of 998e74a. Release 1.1 is commit
3759c25: the commits from 998e74a to it carry R20's records and documents
only. Commit bdeed04, after the release, adds a switch to the via pad
script (`MACRO_PIN_END_VIAS`) that removes the via arrays at the ends of the
partition's memory supply pins, the cause of the top's DRC miss below. It
ran only at commit bdeed04 (run R20c, on the partition alone) and is not
signed off; since commit 2810d86 the switch is off, and `make signoff-b8`
rebuilds R20's layout (run R23: the top's final DEF is R20's).

Release 1.0's configuration is unchanged in release 1.1 (run R22 below signed
it off again under the limits that judge the static drop at SS). At commit 4d90c6f a
clean checkout gave R14's two synthesized netlists and two final DEFs byte
for byte (run R21), and the later commits change only sign-off's pending
list, the testbench, documents and a branch of the via pad script that only
the derivative's partition turns on (commit bdeed04). Its R14 sign-off
therefore stands.

R20 ran one `make signoff-b8 SIGNOFF_FLAGS=--record` on a clean checkout with
an empty build folder (8 threads). The partition's first run failed only on
two pending rows that R19 had left and that nothing failed under any more.
With those rows removed the same command was run again on the same build.
It stopped when the top failed, and the project scripts were then run with
`make CONFIGURATION=b8 -k signoff-scripts` on the same build.
The verdicts of that run, and of the partition's release bars on the same
build:

    SIGNOFF PASS cluster_b8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL pool_b8 (not signed off): 27 passed; failed: drc, clocks; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cluster_b8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run R23 laid the same layout out again under the locked limits that judge
the static drop at SS (0.63 V). The partition passed a whole sign-off run
again, and both levels' drop at SS is inside its share (table below);
the flat timing now judges hold at SS too. The top had power, drop,
parasitics and slack runs only.

    SIGNOFF PASS cluster_b8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cluster_b8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The second line is the partition's release bars on the same build. The
partition is signed off and passes the release bars, on the DRC
windows that sign-off drew (see the first open item). The top is not
signed off: its release run was stopped once the recorded run had failed. Of
the top's 29 judged checks, DRC and the clock check fail, and release 1.1
therefore ships `pool_b8` from R20's routed database with the misses below.

| Target | Limit | `cluster_b8` | `pool_b8` |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 888 ps | setup +10.6 ps, hold +14.7 ps (FF) | setup +21.7 ps, hold +11.4 ps (FF) |
| Lookup latency | 8 for every bank | 8 cycles minimum and maximum in every bench run | |
| Update rate | at least 95% with all ports busy | 98.8% (workload), 97% at busy runs of 4 cycles, the ports changing bank together | |
| Skew at partition port registers | 40 ps of the mean | 20.8 ps from the mean | flat over the four copies: 20.1 ps from the mean, spread 39.9 ps (SS); 29.4 ps, 45.1 ps (FF) |
| Static IR drop at SS, per rail | 0.75% partition (4.725 mV), 1.75% top (11.025 mV), of 0.63 V | 0.592% VDD (3.73 mV), 0.519% VSS (3.27 mV) (R23) | 1.418% VDD (8.94 mV), 1.509% VSS (9.51 mV) (R23); together 2.010% and 2.028% |
| Slew, capacitance | 227 ps at SS | no pin over | no pin over |
| Clock slew | 60 ps | passed | 7 pins over at TT (143.2 ps), failed |
| DRC, LVS | clean | DRC passed (74 of 368 windows), LVS passed | DRC failed (M4.S.2, 36 markers in 330 of 1,650 windows), LVS passed |
| Outline (frozen) | 35,000 um2 and 162,200 um2 | 221.94 x 157.68 um, 34,995 um2 | 493.94 x 328.32 um, 162,169 um2 |
| Partition starting utilization | 53% | 54.56%, missed (see below) | |
| Plain channels | at most 12 um | | 11.88 um |
| SLVT share | at most 28% | 10.7% | 16.8% (11.7% together) |
| Flat timing, both levels with their SPEF | setup at SS, hold at SS and FF, met in both modes | | func: setup +13.0 ps, hold +25.2 ps (SS), +3.6 ps (FF); shift: setup +6.13 ns, hold +25.2 ps (SS), +3.6 ps (FF) (R23) |
| Port budgets, four placements | met | least setup +14.5 ps (MY, `scan_out[0]`), least hold +22.7 ps (R180, `rst_n`) | |
| Scan shift through every chain, routed netlists | no error | 4 chains, 7,879 flops | 20 chains, 40,619 flops, 0 errors |
| Four-state run after reset | no unknown control output | 0 unknown samples in 3,000 cycles | |

What is closed in release 1.1: every sign-off check of the partition, and at
the top setup, hold, slew, LVS, the grid and drop, the bench with its
coverage and mutants, and every project script but one. What is open:

- The top's DRC finds 36 markers of M4.S.2 (40 nm between M4 shapes) in
  the north-east copy of the partition, at bank 7's pin edge. The kit's
  memory LEF ends each signal pin 24 nm from the supply pin on its row.
  Where a strap's via array falls on the supply pin's end, its trimmed M4
  pad and the router's wire that lands on the signal pin are the only shapes
  drawn, 24 nm apart, since the memory has no layout. The partition's own
  DRC samples did not reach the place, so the partition's GDS has the same
  fault, and its sign-off pass holds only for the windows drawn. A trial
  with M4 blockages beside the pads did not help. Removing the grid's via
  arrays at the ends of the memory supply pins (commit bdeed04, after the
  release) left no such pair in the partition's GDS in trial R20c, whose
  setup after the ECO stage was -48.1 ps; it is not signed off. The top's
  bitmap SRAM has the same pattern, which sign-off does not judge.
- The top's clock check finds 7 clock pins over 60 ps of slew at TT (143.2
  ps), on one leaf of the allocator's bank 11 clock gate whose registers lie
  from the spine to the east channel. It is not repaired.
- The partition's starting utilization is 54.56% against 53%. The slot
  lines added 535 um2 of cells after the outline was frozen. Holding 53%
  would take either a die of 36,014 um2, past the locked outline of both
  levels (R19), or 17 of the 32 rows of the routing strip along the outer
  edge, which overflowed 7,673 tracks at global route (R20a). The frozen die
  and core were kept (R20 record).
- The top's mutant check catches 29 of 30 (control 19 of 20). One survivor
  is the write scheduler's, as in release 1.0. The other is a same-slot
  term of one bank's slot lines (`rtl/cluster.sv` line 184), which the top
  cannot reach, since the engine never sends a set and a clear of the same
  slot to a partition. The partition's own bench catches it. The
  partition's recorded run, on the testbench of 63bd874, caught 28 of 30;
  with the slot-line test of 998e74a, a run of sign-off's function checks
  alone on the partition caught 30 of 30. At a release only the top's bench
  counts for the partition, which then catches 26 of 30, one above the bar.

To rebuild release 1.1's derivative from a clean checkout:

    make signoff-b8 SIGNOFF_FLAGS=--record   # both levels to GDS, sign-off, project scripts
    signoff run signoff/cluster_b8.toml --release --out build/release/cluster_b8
    signoff run signoff/pool_b8.toml --release --out build/release/pool_b8
    make CONFIGURATION=b8 handoff handoff-check

and release 1.0's configuration as in the next section. CI (`.ci/run`, which
calls `make ci`) passed on clean clones of commits 587ab2c, 7ed010e and
e63dd7e with an empty home folder, in 20, 18.5 and 10 minutes.

## Release 1.0

Release 1.0 is commit 30b0890. Run R14 built it from a clean checkout with
one `make signoff`, which laid out both levels to GDS, signed off the
partition and then the top, and passed every project script:

    SIGNOFF PASS cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pool: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off's release bars (`signoff run --release`, which runs every check and
allows nothing open) pass on both levels of the same build:

    SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pool: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The commits after 30b0890 carry R14's records and add tests only: three
testbench runs made longer, one new run, and a bench of the partition at its
own ports in the partition's sign-off configuration. They change no design,
constraint or layout file.

The locked limits now judge the static drop at the SS corner, as a share of
0.63 V. Run R22 signed release 1.0's configuration off again under them, on
an empty build folder at commit 7f38a95: its synthesized netlists and final
DEFs are R14's byte for byte, and no grid repair was needed.

    SIGNOFF PASS cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pool: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pool: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The last two lines are sign-off's release bars (`--release`) on the same
build. Every project script passes on it, with flat hold now judged at SS as
well, and `make handoff-check` reads back every view.

What this release does not cover, or covers only as an estimate:

- `BANKS` is 6 rather than the planned 8, because 6 comes nearest the required
  126,000 cells (run R01); the pool therefore holds 29 SRAMs, not 37.
- The bank and staging memories have typical-only timing views with a 10%
  derate, and no layout. Every slack and Liberty arc through them, and their
  power and drop, are estimates.
- Sign-off's DRC ran on a sample of windows (58 of 288 for the partition, 256
  of 1,280 for the top), as it does for every block of this size.
- The partition's static drop at SS is 0.719% on VDD (4.53 mV) against its
  0.75% share (4.725 mV), 0.19 mV from its limit; a later layout of the
  partition could use that up.
- Sign-off's mutant check passes on both levels of the release but names six
  surviving mutants. The tests added after the release catch five of them;
  the one left, in the write scheduler, is described under Status.

To rebuild the release from a clean checkout of 30b0890 (in R14, `make
signoff` took 2 hours 15 minutes on 15 cores; the partition's release run took
61 minutes beside the top's layout, and the top's 81 minutes):

    make signoff                      # both levels to GDS, sign-off, project scripts
    signoff run signoff/cluster.toml --release --out build/release/cluster
    signoff run signoff/pool.toml --release --out build/release/pool
    make handoff handoff-check        # hand-off views, each read back
    make model                        # the protocol models (needs rumur)

## Targets and results

Figures come from the runs named; the run records are in `runs/`. R14 is one
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit 30b0890,
and its layout and figures equal those of R13. R22 signed the same netlists
and final DEFs off again under the limits that judge the static drop at SS,
and ran the project scripts with flat hold at SS. Paths into the bank macros rest
on their typical-only views with a 10% derate, so their slack is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 888 ps | partition: setup +25.2 ps, hold +11.3 ps (FF); top: setup +36.5 ps, hold +5.9 ps (FF), at sign-off | R14 |
| Uncertainty | 27 ps setup, 8 ps hold | in the SDC of both levels; sign-off's sdc check passes on both | R14 |
| Port delays | 355, 445, 485 ps | in the SDC; sign-off's sdc check passes on both levels | R14 |
| Lookup latency | equal for every bank, at most 8 | 8 cycles minimum and maximum in every bench run | R14 (bench) |
| Update rate | at least 95% with all ports busy | 98.5% (workload), 96.3% at busy runs of 4 cycles, the ports changing bank together | R14 (bench) |
| Skew at partition port registers | 100 ps (40 ps of the mean) | partition: within 10.6 ps of the mean at SS; flat over the four copies on the routed top: 20.8 ps from the mean, spread 32.2 ps (SS) | R14 |
| Partition starting utilization | 53% | 53.0% (56.9% after the tree and repairs) | R14 |
| Static IR drop at SS, per rail | 0.75% partition (4.725 mV), 1.75% top (11.025 mV), 2.5% in all (15.75 mV), of 0.63 V | partition 0.719% VDD (4.53 mV), 0.669% VSS (4.22 mV); top 1.328% VDD (8.36 mV), 1.358% VSS (8.55 mV); together 2.047% VDD, 2.027% VSS | R22 |
| Plain channels | at most 12 um | 11.88 um | R14 |
| Outline | partition at most 26,700 um2, top 127,400 um2 | 26,671 um2 and 127,373 um2 | R14 |
| Cells | about 126,000 | 136,911 synthesized (4 x 28,969 + 21,035); 37,809 placed per partition, 40,678 in the top | R14 |
| SRAMs | 37 at 8 banks | 29 at BANKS = 6 | R01 |

The project's own scripts (`make signoff-scripts`) measure what sign-off does
not. Each is shown failing on a bad case in `tests/cases`.

| Script | Limit | Measured | Run |
|---|---|---|---|
| Flat timing, both levels with their SPEF | setup at SS, hold at SS and FF, met in both modes | func: setup +35.9 ps, hold +19.9 ps (SS), +11.3 ps (FF); shift: setup +6.26 ns, hold +19.9 ps (SS), +11.3 ps (FF) | R22 |
| Clock arrival at partition port registers, flat | 40 ps from the mean, 100 ps spread | 20.8 ps, spread 32.2 ps (SS); 22.8 ps, 34.2 ps (FF) | R14 |
| Partition port budgets, four placements | met | least setup margin +43.8 ps (R0), +36.9 ps (MY), +28.9 ps (MX), +38.0 ps (R180); least hold margin +23.3 ps | R14 |
| Scan shift through every chain, routed netlist | no error | partition: 4 chains, 6,145 flops; top with partitions: 20 chains, 32,947 flops; 0 errors | R14 |
| Four-state simulation after reset | no unknown control output | 0 unknown samples in 3,000 cycles | R14 |
| SLVT share | at most 28% | 4.8% partition, 11.3% top, 6.2% together | R14 |
| Partition starting utilization, channels | 53%, at most 12 um | 52.98%, 11.88 um | R14 |

## Status

Both levels are signed off in one `make signoff` from a clean checkout (run
R14), every project script passes on the same build, and both levels pass
sign-off's release bars; run R22 repeated all of it on the same netlists and
final DEFs under the limits that judge the static drop at SS. The verdict lines are in the release section above,
and the R14 record gives the account. `signoff/pending` holds no row of
release 1.0.

The rest of the state at this commit:

- The RTL is frozen at commit 5ee5177 with `BANKS` = 6 (29 SRAMs). Outline:
  die 399.11 x 319.14 um, partitions 174.53 x 152.82 um with a core of
  172.37 x 143.10 um at 53% starting utilization, spine 50.06 um, channels
  11.88 um.
- The full-size RTL of both levels passes all twelve runs of the
  self-checking testbench (sign-off's bench check, 15 items). The partition
  also has a bench at its own ports (three runs: lookups that meet a plane
  copy or a write at one edge, a reset while a write is on the port, random
  traffic with resets). Sign-off runs it in the partition's coverage and
  mutant checks, but not at a release.
- Sign-off's mutant check at commit 02ef076 catches 30 of 30 drawn mutants
  on the partition and on the top, and 20 of 20 and 19 of 20 in control logic
  (the top's in CI, the partition's in a run of the function checks alone).
  Without the partition bench, as at a release, the partition's figure is 28
  of 30 (93.3%), since its two survivors show only at its own ports. The
  survivor of the top is in the write scheduler: a commit that no longer
  waits for a write in flight takes effect two cycles earlier, at the edge at
  which the last write reaches the planes. No lookup can tell, since the first lookup
  that can carry the new epoch reads the planes four edges later, and the
  interface states no commit latency that a test could hold it to.
- The partition bench found three cases that the interface leaves open, and
  accepts either outcome there: a retire read and a plane update at one edge
  (the free set before or after the update), a write that meets a lookup of
  the same word (old or new contents), and a clear-only write that meets a
  lookup (whether it takes the memory).
- `make model` passes on the release (three models, no error, R14 record), and
  each of the 14 hazard runs fails as intended (R13 record; the models are
  unchanged since).
- `make handoff-check` reads back every hand-off view of R22 without a fault.
- In CI the bench, its coverage and mutants, the partition through placement,
  equivalence and the early constraint checks pass.

## Eight-bank derivative

The derivative is the planned configuration of the statement: 8 banks in
each cluster, 32 banks and 37 SRAMs, with the same interface, function,
clocks, modes and targets. It is built from the same sources as release 1.0
under its own cell names, `cluster_b8` and `pool_b8`, with its own build
folder (`build/b8`) and sign-off configurations. Its state is given in the
Release 1.1 section above.

    make bench-b8                     # its testbench through sign-off's bench check (also in CI)
    make signoff-b8                   # both levels to GDS, their sign-off and the project scripts

![The routed eight-bank top level](doc/images/pool_b8.png)

The routed top of run R20; the partition's picture (`doc/images/cluster_b8.png`)
shows its row of eight banks. Both are made by the flow's picture scripts and
scaled down.

Its first full pass (run R16) missed setup in the partition by 29.2 ps on
the valid-plane read, with slew, DRC, LVS, reset and port-budget misses at
the top. The changes since, each of which leaves release 1.0's netlists and
layout as they were:

- each bank decodes its own slot lines from its own copy of the operation
  registers (package constant `BANK_SLOT_LINES`), which keeps each bank's
  planes together (trial placement R18c: +65.1 ps, overflow 338 against
  2,298);
- the lookup port registers take the valid bits ungated (`LOOKUP_PIN_GATE`),
  which removes R16's reset miss without changing any port's behaviour;
- chains keep each clock gate's flops together in each wedge (hold buffers at
  the partition's clock tree 712 against 3,017);
- the grid's unnamed via arrays get trimmed M4 pads, which removed the top's
  LVS short and three of its four M4 DRC rules;
- an ECO stage on the routed database of both levels (`ECO_REPAIR` = 0 in the
  release configuration), with the plain rounds at the top;
- the top's staging SRAM pairs stand clear of the partitions' write and
  retire pins;
- the partition is held at its frozen outline (`CLUSTER_DIE_SIZE`).

The records are in `runs/` (R16 to R21). The protocol models hold a single
bank at their smallest size, so they do not depend on the bank count and were
not run again.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | What CI runs: the testbench with its coverage and mutants through sign-off, the partition through placement with its gates, equivalence, sign-off's early checks and the floorplan check, and the eight-bank derivative's testbench. This is the test command. |
| `make bench` | The testbench on the RTL through sign-off's bench check. |
| `make model` | The two protocol models (needs Debian's `rumur`). |
| `make signoff` | Every level from a clean checkout to GDS, the sign-off runs and the project's own scripts. `SIGNOFF_FLAGS=--record` makes the sign-off runs write their figures to `runs/signoff.csv`. |
| `make bench-b8`, `make signoff-b8` | The same for the eight-bank derivative. |
| `make handoff` | The hand-off views under `build/handoff/`. |
| `make handoff-check` | Reads every hand-off view back with the tool that takes it in. |

`build/` is a scratch folder and is never committed; it may be a link to a
larger disk.

The flow needs the installed `signoff` command, which is the project's
sign-off, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator
and KLayout, and four team tools for synthesis, place and route, simulation and
equivalence. The `tools/` folder names them with their versions and the step that each
runs.

## Hand-off views

`make handoff` writes the views under `build/handoff/`, and `make
handoff-check` reads each one back. The Liberty views time paths through the
bank macros, whose models are typical only, so their figures are estimates.
The kit's SRAM cells have no layout, so they are empty in both GDS files.
The derivative's views are built and read back in the same way with
`CONFIGURATION=b8`, under `build/b8/handoff/cluster_b8/` and
`build/b8/handoff/pool_b8/` (R20).

| View | File (`build/handoff/`) | Built by | Read back by |
|---|---|---|---|
| Partition LEF | `cluster/cluster.lef` | `cluster-views` | OpenROAD |
| Partition Liberty, slow, fast, typical (estimate) | `cluster/cluster_{slow,fast,typical}.lib` | `cluster-views` | OpenROAD |
| Partition GDS | `cluster/cluster.gds` | `cluster-views` | KLayout |
| Partition netlist and SPEF per corner | `cluster/cluster.v`, `cluster/cluster_{slow,fast,typical}.spef` | `cluster-views` | OpenSTA |
| Partition SDC per mode, the files that sign-off reads for it | `cluster/cluster_{func,shift}.sdc` | `cluster-views` | OpenSTA, after a comparison with that file list |
| Top GDS, partitions merged | `pool/pool.gds` | `pool-views` | KLayout |
| Top LEF | `pool/pool.lef` | `pool-views` | OpenROAD |
| Top Liberty, slow, fast, typical (estimate) | `pool/pool_{slow,fast,typical}.lib` | `pool-views` | OpenROAD |
| Top netlist and SPEF per corner | `pool/pool.v`, `pool/pool_{slow,fast,typical}.spef` | `pool-views` | OpenSTA |
| Top SDC per mode, the files that sign-off reads for it | `pool/pool_{func,shift}.sdc` | `pool-views` | OpenSTA, after a comparison with that file list |

## Documents

The documents in `doc/` are *Sabal-TUE specification* (the plan, with its
floorplan and clocking), *Sabal-TUE interface* (everything seen at the ports,
to verify from), *Sabal-TUE integration notes* and *Sabal-TUE design review*.
`runs/` holds the table of runs and a record of each run that decided
something, and the sign-off folder holds the configurations, the locked limits
and the list of pending items with their figures.
