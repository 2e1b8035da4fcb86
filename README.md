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

The routed top level of run R12, with its four partitions (NW, NE, SW, SE)
drawn as blocks around the central spine. A second picture shows the routed
partition with its row of six banks (in the same folder). Both pictures are
made by the flow's picture scripts (`make pool-final`, `make cluster-final`) and scaled down.

## Targets and results

Figures come from the runs named; the run records are in `runs/`. R12 is one
`make signoff` from a clean checkout of commit bf54f26, with `--record`, which
rebuilt both levels to GDS and ran sign-off on both; the project's scripts
ran on that build right after, since make stops at a failed sign-off run. Paths
into the bank macros rest on their typical-only views with a 10% derate, so
their slack is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 888 ps | partition: setup +35.4 ps, hold +13.9 ps (FF); top: setup +26.7 ps, hold +3.1 ps (FF), at sign-off | R12 |
| Uncertainty | 27 ps setup, 8 ps hold | in the SDC of both levels; sign-off's sdc check passes on both | R12 |
| Port delays | 355, 445, 485 ps | in the SDC; sign-off's sdc check passes on both levels | R12 |
| Lookup latency | equal for every bank, at most 8 | 8 cycles minimum and maximum in every bench run | R12 (bench) |
| Update rate | at least 95% with all ports busy | 98.5% (workload), 96.3% at busy runs of B = 4 cycles | R12 (bench) |
| Skew at partition port registers | 100 ps (40 ps of the mean) | partition: within 10.5 ps of the mean at SS; flat over the four copies on the routed top: 18.2 ps from the mean, spread 28.3 ps (SS) | R12 |
| Partition starting utilization | 53% | 53.0% (56.9% after the tree and repairs) | R12 |
| Static IR drop, per rail | 0.75% partition, 1.75% top, 2.5% in all | partition 0.47% VDD, 0.53% VSS; top 1.09% VDD (7.64 mV), 1.12% VSS (7.82 mV); together 1.56% VDD, 1.65% VSS | R12 |
| Plain channels | at most 12 um | 11.88 um | R12 |
| Outline | partition at most 26,700 um2, top 127,400 um2 | 26,671 um2 and 127,373 um2 | R12 |
| Cells | about 126,000 | 136,900 synthesized (4 x 28,969 + 21,033); 37,570 placed per partition, 41,099 in the top | R12 |
| SRAMs | 37 at 8 banks | 29 at BANKS = 6 | R01 |

The project's own scripts (`make signoff-scripts`) measure what sign-off does
not. Each is shown failing on a bad case in `tests/cases`.

| Script | Limit | Measured | Run |
|---|---|---|---|
| Flat timing, both levels with their SPEF | setup and hold met in both modes | setup +26.6 ps (func SS), hold +9.9 ps (FF); shift setup +6.26 ns | R12 |
| Clock arrival at partition port registers, flat | 40 ps from the mean, 100 ps spread | 18.2 ps, spread 28.3 ps (SS); 22.9 ps, 35.1 ps (FF) | R12 |
| Partition port budgets, four placements | met | **missed** on one pin: least setup margin +51.5 ps (R0), -9.0 ps (MY, `ret_free[9]`), +30.4 ps (MX), +4.7 ps (R180); least hold margin +22.7 ps | R12 |
| Scan shift through every chain, routed netlist | no error | partition: 4 chains, 6,145 flops; top with partitions: 20 chains, 32,947 flops; 0 errors | R12 |
| Four-state simulation after reset | no unknown control output | 0 unknown samples in 3,000 cycles | R12 |
| SLVT share | at most 28% | 1.7% partition, 11.0% top, 3.7% together | R12 |
| Partition starting utilization, channels | 53%, at most 12 um | 52.98%, 11.88 um | R12 |

## Status

The partition is signed off; the top is **not signed off**. Run R12, one
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
bf54f26, ended with these verdicts:

    SIGNOFF PASS cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL pool (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

Two items are open and stand in `signoff/pending` with their figures:

- Top DRC, rule M4.W.3: 1,005 markers in the windows that the deck ran. They
  are the 96 nm tall M4 pads of the partition's vias on its bank supply pins,
  which came with the wider partition straps; the fix is not found yet.
- Partition port budgets: `ret_free[9]` of the MY copy takes 9.0 ps more than
  its 430 ps outside.

The rest of the state at this commit:

- The RTL is frozen at commit 5ee5177 with `BANKS` = 6 (29 SRAMs). Outline:
  die 399.11 x 319.14 um, partitions 174.53 x 152.82 um with a core of
  172.37 x 143.10 um at 53% starting utilization, spine 50.06 um, channels
  11.88 um.
- The full-size RTL of both levels passes all eleven runs of the
  self-checking testbench. Sign-off's mutant check passes on both levels, but
  it names surviving mutants in the completion buffer, the retire sequencer,
  the write scheduler, the slot allocator, a bank's update port and a clock
  gate, which still want better tests.
- The static drop meets both shares: the partition's straps were widened to
  0.216 um after R11 split the top's drop of R10 (2.25%) and found most of
  it in the via stacks on the partition's supply pins.
- The partition also passes sign-off's release bars on the R12 build
  (`SIGNOFF PASS cluster: 29 passed`). The top's release run was not made.
- `make handoff-check` reads back every hand-off view of R12 without a fault.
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
| `make signoff` | Every level from a clean checkout to GDS, the sign-off runs and the project's own scripts. `SIGNOFF_FLAGS=--record` makes the sign-off runs write their figures to `runs/signoff.csv`. |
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
