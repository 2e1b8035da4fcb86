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

What this release does not cover, or covers only as an estimate:

- `BANKS` is 6 rather than the planned 8, because 6 comes nearest the required
  126,000 cells (run R01); the pool therefore holds 29 SRAMs, not 37.
- The bank and staging memories have typical-only timing views with a 10%
  derate, and no layout. Every slack and Liberty arc through them, and their
  power and drop, are estimates.
- Sign-off's DRC ran on a sample of windows (58 of 288 for the partition, 256
  of 1,280 for the top), as it does for every block of this size.
- The partition's static drop is 0.72% on VDD against its 0.75% share, 0.03
  points from its limit; a later layout of the partition could use that up.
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
and its layout and figures equal those of R13. Paths into the bank macros rest
on their typical-only views with a 10% derate, so their slack is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 888 ps | partition: setup +25.2 ps, hold +11.3 ps (FF); top: setup +36.5 ps, hold +5.9 ps (FF), at sign-off | R14 |
| Uncertainty | 27 ps setup, 8 ps hold | in the SDC of both levels; sign-off's sdc check passes on both | R14 |
| Port delays | 355, 445, 485 ps | in the SDC; sign-off's sdc check passes on both levels | R14 |
| Lookup latency | equal for every bank, at most 8 | 8 cycles minimum and maximum in every bench run | R14 (bench) |
| Update rate | at least 95% with all ports busy | 98.5% (workload), 96.3% at busy runs of B = 4 cycles | R14 (bench) |
| Skew at partition port registers | 100 ps (40 ps of the mean) | partition: within 10.6 ps of the mean at SS; flat over the four copies on the routed top: 20.8 ps from the mean, spread 32.2 ps (SS) | R14 |
| Partition starting utilization | 53% | 53.0% (56.9% after the tree and repairs) | R14 |
| Static IR drop, per rail | 0.75% partition, 1.75% top, 2.5% in all | partition 0.72% VDD (5.05 mV), 0.67% VSS (4.71 mV); top 1.09% VDD (7.65 mV), 1.12% VSS (7.83 mV); together 1.81% VDD, 1.79% VSS | R14 |
| Plain channels | at most 12 um | 11.88 um | R14 |
| Outline | partition at most 26,700 um2, top 127,400 um2 | 26,671 um2 and 127,373 um2 | R14 |
| Cells | about 126,000 | 136,911 synthesized (4 x 28,969 + 21,035); 37,809 placed per partition, 40,678 in the top | R14 |
| SRAMs | 37 at 8 banks | 29 at BANKS = 6 | R01 |

The project's own scripts (`make signoff-scripts`) measure what sign-off does
not. Each is shown failing on a bad case in `tests/cases`.

| Script | Limit | Measured | Run |
|---|---|---|---|
| Flat timing, both levels with their SPEF | setup and hold met in both modes | setup +35.9 ps (func SS), hold +11.3 ps (FF); shift setup +6.26 ns | R14 |
| Clock arrival at partition port registers, flat | 40 ps from the mean, 100 ps spread | 20.8 ps, spread 32.2 ps (SS); 22.8 ps, 34.2 ps (FF) | R14 |
| Partition port budgets, four placements | met | least setup margin +43.8 ps (R0), +36.9 ps (MY), +28.9 ps (MX), +38.0 ps (R180); least hold margin +23.3 ps | R14 |
| Scan shift through every chain, routed netlist | no error | partition: 4 chains, 6,145 flops; top with partitions: 20 chains, 32,947 flops; 0 errors | R14 |
| Four-state simulation after reset | no unknown control output | 0 unknown samples in 3,000 cycles | R14 |
| SLVT share | at most 28% | 4.8% partition, 11.3% top, 6.2% together | R14 |
| Partition starting utilization, channels | 53%, at most 12 um | 52.98%, 11.88 um | R14 |

## Status

Both levels are signed off in one `make signoff` from a clean checkout (run
R14), every project script passes on the same build, and both levels pass
sign-off's release bars. The verdict lines are in the release section above,
and the R14 record gives the account. `signoff/pending` is empty.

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
- `make handoff-check` reads back every hand-off view of R14 without a fault.
- In CI the bench, its coverage and mutants, the partition through placement,
  equivalence and the early constraint checks pass.

## Eight-bank derivative

The derivative is the planned configuration of the statement: 8 banks in
each cluster, 32 banks and 37 SRAMs, with the same interface, function,
clocks, modes and targets. It is built from the same sources as release 1.0
under its own cell names, `cluster_b8` and `pool_b8`, with its own build
folder (`build/b8`) and sign-off configurations. The commits that add it
change RTL, scripts and make files that the release shares, but not what the
release builds: at commit 8c6d297 both levels of the release configuration,
rebuilt from a clean checkout, gave the synthesized netlists and the final
DEFs of R14 byte for byte (run R17).

    make bench-b8                     # its testbench through sign-off's bench check (also in CI)
    make signoff-b8                   # both levels to GDS, their sign-off and the project scripts

Its first full pass (run R16) laid both levels out to GDS and ran sign-off
and every project script on them. It is not signed off:

    SIGNOFF FAIL cluster_b8 (not signed off): 25 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL pool_b8 (not signed off): 24 passed; failed: drc; open: lvs, slack, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

| Item | `cluster_b8` | `pool_b8` | Run |
|---|---|---|---|
| Outline, frozen | 221.94 x 157.68 um, core 219.78 x 147.96 um at 52.9% | 493.94 x 328.32 um, spine 50.06 um, channels 11.88 um | R15, R16 |
| Cells, synthesized and placed | 36,704; 53,110 | 23,448; 45,224 | R16 |
| Setup, SS (sign-off) | -29.2 ps, 48 endpoints | -13.1 ps, 6 endpoints | R16 |
| Hold, FF (sign-off) | +13.0 ps | +10.6 ps | R16 |
| Slew over 227 ps | 64 pins | 41 pins | R16 |
| Static drop, VDD / VSS | 0.47% / 0.39% | 1.16% / 1.36% (together 1.63% / 1.76%) | R16 |
| DRC, LVS | passed | failed (4 rules, M4, in the spine); 1 short | R16 |
| Lookup latency, update rate | 8 cycles for every bank and port; 98.8% (workload), 97% (busy runs) | | R16 (bench) |
| Flat timing | setup -29.5 ps (func SS), hold +4.2 ps | | R16 |
| Port budgets, four placements | least setup -8.5 ps (MX, `ret_free[29]`), hold +10.4 ps | | R16 |
| Clock arrival, scan shift, four-state run, layout targets | passed | | R16 |

What is closed: the arrangement (one row of four pairs, chosen over banks two
high by trial placement, R15), the outline, the grids (both within their
drop shares), the bench, coverage and equivalence at 8 banks, the scan chains
and the layout targets. What is open, each in `signoff/pending` with its
figure and cause: the partition's valid-plane read of a lookup (edge 4 to 5),
which crosses the strip under the bank row out and back and misses by 29 ps,
the slew misses on long repair nets at both levels, the reset input to the
north port registers of the top, four M4 rules of DRC in the congested middle
of the top's spine, one LVS short in the top, one port budget of the MX copy,
and the record and levels items that follow from these.
Sign-off's mutant check catches 30 of 30 and 20 of 20 on `cluster_b8` (28
of 30 by the top's bench alone) and 29 of 30 and 19 of 20 on `pool_b8` in
R16, and again on the committed testbench; the top's two survivors are the
release's write-scheduler survivor and one bit of the retire sequencer's
blocked-word mask (both in the R16 record).
The protocol models hold a single bank at their smallest size, so they do not
depend on the bank count and were not run again. CI with the derivative's
testbench passed on a clean clone of commit 98dceff with an empty home folder
in 952 s.

### Closure work after the first pass (runs R18 and R19)

Release 1.1 is not made: neither derivative level is signed off from a clean
checkout. The changes since R16, each of which leaves release 1.0's netlists
and layout as they were:

- each bank decodes its own slot lines from its own copy of the operation
  registers (package constant `BANK_SLOT_LINES`), which keeps each bank's
  planes together (trial placement R18c: +65.1 ps, overflow 338 against
  2,298);
- the lookup port registers take the valid bits ungated (`LOOKUP_PIN_GATE`),
  which removes R16's reset miss without changing any port's behaviour;
- chains keep each clock gate's flops together in each wedge (hold buffers at
  the partition's clock tree 712 against 3,017);
- the grid's unnamed via arrays get trimmed M4 pads, which removes the top's
  LVS short and three of its four M4 DRC rules;
- an ECO stage on the routed database of both levels (`ECO_REPAIR` = 0 in the
  release configuration);
- the top's staging SRAM pairs stand clear of the partitions' write and
  retire pins (judged at global route only).

R19's partition passes every sign-off check but the locked die-area goal
(36,014 um2 against 35,000, since the outline grew with the slot lines'
cells) and the record; setup +21.7 ps, hold +12.6 ps, no slew pin. R19's top,
built on R18e's routing, meets setup and LVS but keeps 85 slew pins and,
on R18e's top, 46 M4.S.2 markers inside one partition. Flat timing over both
levels reads -19.6 ps setup. Every open item is in `signoff/pending`, and the
records are `runs/r18_b8_slot_lines.rst` and `runs/r19_b8_eco.rst`.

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

| View | File (`build/handoff/`) | Built by | Read back by |
|---|---|---|---|
| Partition LEF | `cluster/cluster.lef` | `cluster-views` | OpenROAD |
| Partition Liberty, slow, fast, typical (estimate) | `cluster/cluster_{slow,fast,typical}.lib` | `cluster-views` | OpenROAD |
| Partition GDS | `cluster/cluster.gds` | `cluster-views` | KLayout |
| Partition netlist and SPEF per corner | `cluster/cluster.v`, `cluster/cluster_{slow,fast,typical}.spef` | `cluster-views` | OpenSTA |
| Partition SDC per mode | `cluster/cluster_{func,shift}.sdc` | `cluster-views` | OpenSTA |
| Top GDS, partitions merged | `pool/pool.gds` | `pool-views` | KLayout |
| Top LEF | `pool/pool.lef` | `pool-views` | OpenROAD |
| Top Liberty, slow, fast, typical (estimate) | `pool/pool_{slow,fast,typical}.lib` | `pool-views` | OpenROAD |
| Top netlist and SPEF per corner | `pool/pool.v`, `pool/pool_{slow,fast,typical}.spef` | `pool-views` | OpenSTA |
| Top SDC per mode | `pool/pool_{func,shift}.sdc` | `pool-views` | OpenSTA |

## Documents

The documents in `doc/` are *Sabal-TUE specification* (the plan, with its
floorplan and clocking), *Sabal-TUE interface* (everything seen at the ports,
to verify from), *Sabal-TUE integration notes* and *Sabal-TUE design review*.
`runs/` holds the table of runs and a record of each run that decided
something, and the sign-off folder holds the configurations, the locked limits
and the list of pending items with their figures.
