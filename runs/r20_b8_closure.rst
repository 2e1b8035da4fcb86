R20: the derivative at its frozen outline, from a clean checkout
===============================================================

R19 left the partition over its locked die area (36,014 um2 against 35,000)
and the top with 85 slew pins, after an ECO stage that chased chain outputs
for 42 minutes. R20 holds the partition at its frozen outline, gives the top's
ECO stage the plain rounds of repair (``ECO_MORE_ROUNDS = 0``), and lays both
levels out again with ``make signoff-b8 SIGNOFF_FLAGS=--record`` on a clean
clone with an empty build folder, at 8 threads (``NUM_CORES=8``,
``SIGNOFF_JOBS=8``).

The clone was made at commit 4d90c6f. Its first run built the partition and
stopped at the partition's sign-off (below). The clone was then moved to
63bd874 (pending list) and the command run again. It moved to e94f53e
(pending list) while the top was laid out, and to 998e74a (testbench) before
the top's sign-off began. No layout input changed between these commits, so
make ran no layout stage again. The second run stopped when the top's
sign-off failed, and ``make CONFIGURATION=b8 -k signoff-scripts`` then ran
the project scripts on the same build. Two earlier starts are not counted:
one with ``make -j2`` stopped in the partition's placement, where two flow
stages ran at once, and one in a folder from which sign-off could not reach
the locked limits was stopped and moved.

The outline
-----------

The outline script sized the core from the synthesized cell area at 53%, and
the bank slot lines had added 2,959 cells (535 um2 with scan flops) since the
outline was frozen. Three ways to place those cells were tried:

=========================================  ===============  =================  ======================
Outline                                    Die (um2)        Start utilization  Global route
=========================================  ===============  =================  ======================
Core at 53%, die grows (R19)               36,014           52.9%              338 tracks over
Core at 53%, strip cut to 15 rows (R20a)   34,995           52.9%              7,673 over, stopped
Frozen die and core (R20)                  34,995           54.6%              1,064 over
=========================================  ===============  =================  ======================

The 32-row strip along the outer edge carries the write data from one pin
channel to the next over the banks, which block M1 to M4. At 15 rows global
route stopped (GRT-0232) with 9% of the die over capacity, up to 144% beside
bank 7, where 1,434 nets had to cross 1,202 tracks. A larger die would break
the frozen outline and the top's arrangement, so we kept the frozen die and
core (``CLUSTER_DIE_SIZE`` in the partition's configuration), and the core
now starts at 54.6%. The layout-target script's starting utilization of 53%
is therefore missed by 1.6 points, as listed in sign-off's pending list.

Partition
---------

Global route read -75.1 ps at SS on the response leg from bank 4's
``rd_out[65]`` to ``responses.entry_inverted[321]``: the read net drives
eight crossbar gates in the spine gap, about 100 um away, and was estimated
with 441.8 ps of wire, since it has to go round the banks. Detailed routing
left -102.0 ps and 41 slew pins on the flow's extraction. The ECO stage then
repaired both in 4.1 minutes:

.. code-block:: text

   before  slow  setup  -102.0 ps, TNS    -709.8 ps; hold    37.9 ps, TNS      0.0 ps
   before  fast  setup    10.0 ps, TNS       0.0 ps; hold    14.4 ps, TNS      0.0 ps
   before  limits slew 41, capacitance 0, fanout 0 pins over
   after   slow  setup     8.2 ps, TNS       0.0 ps; hold    37.9 ps, TNS      0.0 ps
   after   fast  setup   115.1 ps, TNS       0.0 ps; hold    14.5 ps, TNS      0.0 ps
   after   limits slew 0, capacitance 0, fanout 0 pins over
   cells added 55, resized or moved 66, swapped in place 22, removed 0; nets routed again 227

The first sign-off run of the partition failed only on the two pending rows
that R19 had left (die area and record), under which nothing failed any
more. With the rows removed, the run was made again on the same build:

.. code-block:: text

   SIGNOFF PASS cluster_b8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=39663 die_area_um2=34995 setup_slack_ns=0.010591 hold_slack_ns=0.01471 power_mw=83.868

Its mutant check caught 28 of 30. Both survivors were at the bank slot lines
(``rtl/cluster.sv`` line 184, the set term of bank 2 and the same-slot term
of bank 4), each of which changes one slot of one bank. The partition's
testbench now sets, copies and clears every slot of every bank (commit
998e74a), and sign-off's mutant check on that testbench, run with the
function checks alone on the same partition, catches 30 of 30 and 20 of 20.

Top
---

The top was built on the partition's views of this run. Global route read
-156.2 ps at SS on the write data of a staging SRAM (``in_entry[84]`` to
``u_engine.u_staging.memory[1]``, through a chain of repair buffers) and
overflowed 11,641 tracks; the repairs after global route and in detailed
routing took that back. The ECO stage, now with the plain rounds, took 14.2
minutes:

.. code-block:: text

   before  slow  setup    -6.8 ps, TNS      -6.8 ps; hold    27.6 ps, TNS      0.0 ps
   before  limits slew 50, capacitance 0, fanout 0 pins over
   after   slow  setup     7.0 ps, TNS       0.0 ps; hold    27.6 ps, TNS      0.0 ps
   after   limits slew 0, capacitance 0, fanout 0 pins over
   cells added 57, resized or moved 35, swapped in place 22, removed 0; nets routed again 168

Sign-off failed on two checks:

.. code-block:: text

   SIGNOFF FAIL pool_b8 (not signed off): 27 passed; failed: drc, clocks; not applicable: frozen, antenna, rebuilt, faults, record
   fail rule/M4.S.2: 36 of 'Min. horizontal spacing between M4 : 40nm' at (319.77, 270.25) in pool_b8, (319.79, 270.25) in pool_b8, (319.77, 274.85) in pool_b8 and 33 more; stock blocks have none
   fail slew/func/TT: 143.2 ps (at most 60), u_engine.u_allocator.bank[11].word_number[1]$_DFF_P_/CLK; 7 of 9103 pins over
   figures: setup_slack_ns=0.021676 hold_slack_ns=0.01135 die_area_um2=1.6217e+05 cell_area_um2=6525.2 power_mw=425.4

- **M4.S.2.** The 36 markers lie in the north-east copy of the partition
  (``u_cluster1``, MY), along the pin edge of bank 7 at x 319.77 um, as in
  R18e. The kit's memory LEF draws each signal pin from the macro's edge to
  24 nm inside it, and each supply pin from 48 nm inside, so a signal pin
  and a supply pin on one row stand 24 nm apart end to end. Where an M5
  strap crosses the supply pin's end, the grid puts a via array there, whose
  M4 pad is cut back to its row of cuts (120 x 24 nm). The memory has no
  layout, so the GDS holds only that pad and the router's wire that lands on
  the signal pin, 24 nm apart, where the deck asks for 40 nm. The partition
  alone shows the same 34 pairs at x 174.14 to 174.17 um (bank 7's pin
  edge), so its layout has the fault; its own DRC passed on 74 of its 368
  windows, none of which reached the place. The same pattern stands at the
  east edge of the top's bitmap SRAM (x 246.92 um, 62 markers in 7 windows),
  where sign-off draws the SRAM's LEF pins and does not judge the markers.
  The fix is to keep the grid's via arrays off the first few hundred nm of
  each memory supply pin, at both levels, where other straps join the pin
  anyway.
- **A trial that did not help (R20b).** M4 blockages 48 nm long beyond both
  ends of every trimmed pad (5,694 of them) left the 34 pairs in place,
  since the wire is the signal pin's own landing, and detailed routing took
  35 minutes at 6 threads against 10; the partition then ended at -89.3 ps
  after the ECO stage. The change was not kept.
- **The fix, tried (R20c).** The pad step now removes the 110 via arrays
  within 0.3 um of a bank's edge (``MACRO_PIN_END_VIAS = 0`` in the
  partition's configuration, commit bdeed04); the straps that cross the whole
  pin still join it. The partition laid out at 8 threads has no M4 pair
  closer than 40 nm along x in its GDS (R20: 34). Its response leg read
  -205.1 ps at global route and -48.1 ps after the ECO stage (flow's
  extraction), against -75.1 and +8.2 ps in R20, so that leg needs its own
  fix before the next full pass. Neither sign-off nor LVS was run on R20c.
- **Clock slew at TT.** One leaf of the allocator's bank 11 clock gate
  drives seven registers spread from the spine (x 252 um) to the east
  channel (x 291 um, y 163 um), where the three ``word_number`` registers
  were placed. The leaf's wire carries 32.9 fF and the slew at the far
  registers is 140 to 150 ps at TT and SS against 60 ps. The check was not
  run on R19, and R16 passed it. Its cause is the placement of those three
  registers away from their gate's other registers; it was not repaired.

Everything else passes at the top: setup +21.7 ps (SS), hold +11.4 ps (FF),
no slew or capacitance pin over, port skew 17.6 ps at SS, static drop 1.17%
(VDD) and 1.26% (VSS) against 1.75%, LVS with no short or open, the bench
(15 items), coverage, gate-level simulation, mutants (29 of 30 and 19 of 20),
crossings, the levels check on the partition's passing run, and the goals
(die 162,169 um2). The work-folder copy of the top, built at 6 threads
before this run, gave the same final DEF (SHA-1 150dcb8), and its sign-off
of slack, electrical and LVS gave the same figures.

The top's two mutant survivors are the release's write-scheduler survivor
and a same-slot term of one bank's slot lines, which the top cannot reach,
since the engine drops the clear when an insert is given the slot that it
supersedes. The partition's bench catches it.

Release bars
------------

``signoff run signoff/cluster_b8.toml --release`` on the same build:

.. code-block:: text

   SIGNOFF PASS cluster_b8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release only the top's bench counts for the partition's mutants, which
then catches 26 of 30 (at least 85% asked): the survivors are three terms of
the bank slot lines and an inverted clock at one plane's clock gate, all
caught by the partition's bench. The top's release run was stopped during
its DRC, once the recorded run had failed, since the release bars allow
nothing open.

Project scripts
---------------

``make CONFIGURATION=b8 -k signoff-scripts`` on the same build:

.. code-block:: text

   XCHECK PASS: 3000 cycles after a reset of 4 cycles, 76 hits, 203 completions, 6 commits
   SCAN SHIFT PASS: 4 chains, 7879 flops, 64 bits through each
   SCAN SHIFT PASS: 20 chains, 40619 flops, 64 bits through each
   FIGURE flat_setup_slack_func_SS_ns 0.0130
   FIGURE flat_hold_slack_func_FF_ns 0.0036
   FIGURE flat_setup_slack_shift_SS_ns 6.1304
   FIGURE flat_hold_slack_shift_FF_ns 0.0036
   FIGURE clock_arrival_spread_SS_ps 39.9
   FIGURE clock_arrival_offset_SS_ps 20.1
   FIGURE clock_arrival_spread_FF_ps 45.1
   FIGURE clock_arrival_offset_FF_ps 29.4
   CLOCK ARRIVAL PASS
   PORT BUDGETS PASS
   FIGURE slvt_share_all_pct 11.7
   FIGURE channel_max_um 11.880
   LAYOUT TARGETS MISS: starting utilization of cluster_b8 is 54.56%, not 53%

Every script passes but the layout targets, which miss only the starting
utilization (section The outline). Flat timing over both levels now meets
setup by 13.0 ps, where R19 missed by 19.6 ps. The port budgets meet in all
four placements (table in *Sabal-TUE integration notes*, section Eight-bank
derivative); the MX copy's retire interface keeps +36.3 ps, where R16 missed
``ret_free[29]`` by 8.5 ps. That output was not traced further: R20's top
placed its staging SRAM pairs clear of the partitions' write and retire pins
(R19), which changed the wiring there. The least setup margins are now the
east copies' chain outputs (+14.5 and +16.5 ps). ``make CONFIGURATION=b8
handoff-check`` read every hand-off view of both levels back without a
fault.

Before and after
----------------

==============================  ==============  ==============  ==============  ==============
Item                            R16 partition   R20 partition   R16 top         R20 top
==============================  ==============  ==============  ==============  ==============
Setup, SS (sign-off)            -29.2 ps        +10.6 ps        -13.1 ps        +21.7 ps
Hold, FF (sign-off)             +13.0 ps        +14.7 ps        +10.6 ps        +11.4 ps
Slew over 227 ps                64 pins         none            41 pins         none
Clock slew at TT over 60 ps     none            none            none            7 pins
DRC (sampled windows)           passed          passed          47,764 markers  36 markers
LVS                             passed          passed          1 short         passed
Static drop, VDD / VSS          0.47% / 0.39%   0.59% / 0.52%   1.16% / 1.36%   1.17% / 1.26%
Die (um2)                       34,996          34,995          162,169         162,169
Cells synthesized, placed       36,704, 53,110  39,663, 50,902  23,448, 45,224  23,635, 42,451
==============================  ==============  ==============  ==============  ==============

Cells by group, from ``make cell-groups`` on the sign-off DEFs, beside R16:

=============  ============  ============  ============  ============
Group          R16 part.     R20 part.     R16 top       R20 top
=============  ============  ============  ============  ============
Synthesized    36,704        39,663        23,448        23,635
Kept           36,056        39,244        22,738        23,258
Repeaters      5,324         5,095         9,393         10,330
Hold buffers   4,817         1,657         5,089         3,229
Clock tree     814           495           599           540
Port buffers   1,337         1,340         1,604         1,631
Setup repair   4,762         3,071         5,450         3,112
Other          0             0             351           351
Total          53,110        50,902        45,224        42,451
=============  ============  ============  ============  ============

In the partition the hold buffers fell by 3,160 (chains by clock gate) and the
setup repairs by 1,691 (planes kept together by the bank slot lines), which
more than pays for the 3,188 more cells that synthesis keeps. At the top the
hold buffers fell by 1,860 with the same chain order, and the setup repairs
by 2,338.

Not run or not judged
---------------------

- The partition's DRC ran on 74 of its 368 windows, and the top's on the
  windows that sign-off drew; no other window was checked.
- The top's work-folder copy (6 threads) gave the same final DEF as the
  clean checkout (SHA-1 150dcb8), so its figures are those of this run.
- The 34 pairs in the partition alone and in R20b were counted by a short
  KLayout probe of M4 edges closer than 40 nm along x on the partition's
  GDS, which is not a project check and is not committed.
