Sabal-TUE integration notes
===========================

Sabal-TUE is one of the shared table-memory pools of the switch, four per
pipeline and sixteen on the chip. It serves eight match-action processors with
one lookup each per cycle at a fixed latency of eight cycles, takes table
writes on a configuration stream and publishes them by epoch. It also carries a
neighbouring block's 512-bit header bus across with two register stages.

The pool is handed over as one hard macro, ``pool``, built in ASAP7 for
1.125 GHz (888 ps). It contains four copies of the hardened ``cluster``
partition around a central spine: ``u_cluster0`` in R0 (north-west),
``u_cluster1`` in MY (north-east), ``u_cluster2`` in MX (south-west) and
``u_cluster3`` in R180 (south-east). The port list and the behaviour at the
ports are in *Sabal-TUE interface*, and the design in *Sabal-TUE
specification*. Every measured figure below names the run that made it, as
listed in *Runs*.

Instantiation
-------------

``pool`` takes no parameters. ``BANKS`` is 6 in ``pool_pkg`` and was frozen
with the RTL, so every pool on the chip is the same macro, with 24 banks and
6,144 entries.

.. code-block:: systemverilog

   pool u_pool (
     .clk               (clk),
     .rst_n             (pool_rst_n),
     .proc0_req         (proc_req[0]),
     // proc1_req .. proc7_req alike
     .proc0_rsp         (proc_rsp[0]),
     // proc1_rsp .. proc7_rsp alike
     .hdr_in            (neighbour_hdr),
     .hdr_out           (pool_hdr),
     .cfg_in_valid      (cfg_valid),
     .cfg_in_data       (cfg_data),
     .cfg_in_ready      (cfg_ready),
     .cfg_cpl_valid     (cpl_valid),
     .cfg_cpl_data      (cpl_data),
     .cfg_cpl_ready     (cpl_ready),
     .epoch_start_valid (start_valid),
     .epoch_start_id    (start_epoch),
     .epoch_end_valid   (end_valid),
     .epoch_end_id      (end_epoch),
     .epoch_cur         (pool_epoch),
     .scan_en           (scan_en),
     .scan_in           (pool_scan_in),
     .scan_out          (pool_scan_out)
   );

Outline and pins
----------------

The macro is a rectangle of 399.11 x 319.14 um (R14). The partitions are
174.53 x 152.82 um each, with a 50.06 um spine between west and east and an
11.88 um channel between north and south. The pool routes signals on M1 to M7,
and M8 and M9 carry its power.

=========================================  =====  ====
Ports                                      Edge   Pins
=========================================  =====  ====
``proc0_req`` to ``proc3_req``, ``_rsp``   north  588
``proc4_req`` to ``proc7_req``, ``_rsp``   south  588
``hdr_in``                                 west   512
``hdr_out``                                east   512
``cfg_in_*``, ``cfg_cpl_*``                west   324
``epoch_*``                                west   11
``clk``, ``rst_n``                         west   2
``scan_*``                                 west   41
=========================================  =====  ====

The processor pins sit at the middle of the north and south edges, at the ends
of the spine. The header pins spread along the west and east edges. The other
west pins gather around the mouth of the west channel and spill onto M6 over
the west partitions.

Port timing
-----------

Budgets are the external delays outside the pool, counted from the mean clock
arrival at its interface registers. Every minimum is 0. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` and outputs see 5 fF. Both modes use 27 ps of setup and
8 ps of hold uncertainty with 5% OCV.

=========================================  ==================  ==========
Ports                                      ``func`` (888 ps)   ``shift``
=========================================  ==================  ==========
``proc*_req``, ``proc*_rsp``               355 ps              3 ns
``hdr_in``, ``hdr_out``                    445 ps              3 ns
``cfg_in_*``, ``cfg_cpl_*``                485 ps              3 ns
``epoch_*``                                485 ps              3 ns
``rst_n``                                  485 ps              3 ns
``scan_in``                                485 ps, hold only   3 ns
``scan_out``                               485 ps              3 ns
``scan_en``                                held at 0           held at 1
=========================================  ==================  ==========

The ``shift`` mode runs ``clk`` at 10 ns. In the ``func`` mode the setup paths
from ``scan_in`` are false, because no register or output depends on
``scan_in`` while ``scan_en`` is 0. Their hold stays timed.

Sign-off times no path from ``scan_en``, since it is constant in each mode.
The layout gives it 11 cycles of ``clk`` from the pin, so the chip must change
it at least one shift cycle (10 ns) ahead of the first edge that depends on
it. Launching a capture on the last shift edge at 888 ps is not supported.

Clock
-----

- ``clk`` must be the clock of the switch processors, at the same frequency
  and synchronous to them. The pool has no divided clock, and every crossing
  with the switch is synchronous, with no de-skew flops.
- The clock pin is on the west edge at the mouth of the west channel. A trunk
  along the channel reaches the single point of divergence at the die centre,
  and every branch starts there: the four partition clock pins, the spine
  registers and the registers in the west and east channels.
- In R14 the clock reached the registers 464 to 571 ps after the pin at SS
  and 281 to 358 ps at FF, with OCV, measured flat over both levels. The
  Liberty views carry this insertion delay as clock tree path arcs on ``clk``.
  The chip balances its own tree to the pin against those arcs, so that the
  switch's registers meet the pool's interface registers at the same mean
  arrival, from which every budget counts.
- Sign-off holds the port registers of each level within 44 ps of that
  level's mean arrival. R14 measured 12.9 ps in the top and 10.6 ps in the
  partition at SS.

Reset
-----

- ``rst_n`` is synchronous and active low, with the 485 ps budget above. The
  pool has no reset synchronizer, so ``rst_n`` must already be synchronous to
  ``clk``. It must stay low for at least 4 cycles.
- The pool registers ``rst_n`` once in the west channel, and each partition
  gets its reset from its own flop.
- While ``rst_n`` is low no port takes a transfer, and ``hdr_out`` keeps
  following ``hdr_in``. After it rises, lookups are answered from the first
  edge, and ``cfg_in_ready`` stays low for at most 300 cycles while the
  free-slot bitmap is cleared. The timing is given in *Sabal-TUE interface*,
  section Reset.

Scan
----

=============  ===  =====  ===========================================
Port           Dir  Width  Use
=============  ===  =====  ===========================================
``scan_en``    in   1      Shift enable, 0 in functional mode
``scan_in``    in   20     One bit per chain
``scan_out``   out  20     One bit per chain
=============  ===  =====  ===========================================

Every flop is on a chain, and the clock gates are held open while ``scan_en``
is 1. Partition ``c`` (``u_cluster0`` to ``u_cluster3``) holds chains ``4c``
to ``4c+3``, and the top holds chains 16 to 19. The chains are stitched by
location after placement. The lengths below are those of the routed netlists
of R14, 32,947 flops in all.

====================  =============  =====  ======================
Chains                Level          Flops  Data at ``scan_out``
====================  =============  =====  ======================
``4c`` to ``4c+2``    partition      1,538  as shifted in
``4c+3``              partition      1,531  inverted
16 to 18              top            2,092  as shifted in
19                    top            2,091  inverted
====================  =============  =====  ======================

The longest chain sets the load of one pattern at 2,092 shift cycles, or
20.9 us at 100 MHz.

Power pins and static drop
--------------------------

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the pool's M8/M9
mesh, in pairs every 10.8 um across the die. The chip connects its grid to
them from above. The partitions' own supply pins are 0.216 um M5 straps inside
the macro, joined to the mesh by via stacks.

The static IR limit of 2.5% per rail covers the drop from the M9 pins to the
cells, at the targets' corner (SS, 0.63 V, 100 C), where it is 15.75 mV. A partition cell sees the top's drop and its own
partition's drop in series, so the limit is shared out as 0.75% inside each
partition and 1.75% in the top. The chip's own drop down to the M9 pins is not
part of it. The analysis assumes 6 mW for each bank macro and 4 mW for each
top macro, 164 mW of macro power in all.

=========  ==================  =================  =================
Level      Share, at 0.63 V    VDD (R22)          VSS (R22)
=========  ==================  =================  =================
Partition  0.75% (4.725 mV)    0.719% (4.53 mV)   0.669% (4.22 mV)
Top        1.75% (11.025 mV)   1.328% (8.36 mV)   1.358% (8.55 mV)
Together   2.5% (15.75 mV)     2.047%             2.027%
=========  ==================  =================  =================

Obligations on the switch
-------------------------

The pool relies on the rules below. S, R, I and B are defined in *Sabal-TUE
interface*, section Parameters, and the testbench drives each at its limit.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Rule
     - Value
     - What the switch must do
   * - S
     - 16 cycles
     - Send no start strobe with the old epoch later than S cycles after
       ``epoch_cur`` changes at the pin.
   * - R
     - 256 cycles
     - Send every packet's end strobe at most R cycles after its start strobe.
   * - I
     - 64 cycles
     - Keep no bank busy for more than I consecutive cycles.
   * - B
     - 4 cycles (3 at 6 banks)
     - Keep busy runs of a bank to at most B cycles wherever the 95% update
       rate is needed.
   * - One lookup per bank
     - per cycle
     - The compiled schedule sends at most one lookup to a cluster and bank in
       a cycle. A second one gets a miss, as the interface specifies.
   * - Strobes
     - one per packet
     - Pulse ``epoch_start_valid`` as every packet enters the pipeline and
       ``epoch_end_valid`` as it leaves, each with the packet's epoch, which is
       the ``epoch_cur`` it was stamped with.
   * - Latency
     - 8 cycles
     - Build the compiled schedule on this latency. It does not change with
       placement or bank.
   * - Update traffic
     - 1,024 writes
     - Commit at most once every 1,024 writes, and let any four consecutive
       writes name four banks, where the 95% rate is needed.

The figures below hold only while the switch keeps these rules. The measured
ones come from the testbench's runs in R10.

====================================  ====================  ==================================
Figure                                Rules it rests on     Measured (R10)
====================================  ====================  ==================================
Lookups see their own epoch's table   S, R                  every bench run passes
At least 95% of cycles place a write  B, update traffic     98.5% on the workload, 96.3% at
                                                            busy runs of 4 cycles, the ports
                                                            changing bank together
Oldest write placed in I + 1 cycles   I, completions        65 cycles
                                      taken, no retire
                                      reading the bank
====================================  ====================  ==================================

An old epoch is declared drained at most R + S + 3 = 275 cycles after the
commit, so a packet that breaks S or R can find its epoch retired and miss.
Outside the update traffic rule the rate falls. With every write naming one
bank, 68.5% of cycles placed a write (R10).

Partition port budgets
----------------------

The partition is also delivered as a view of its own, with port budgets that
hold in all four placements, since the copies are mirrored about the spine and
the channel. A budget is the time that the top may take outside the partition
pin, counted from the partition's mean clock arrival, and every minimum is 0.

The table gives the least setup and the least hold margin of each interface in
each placement, in ps, from the flat timing of the release run R14 with SPEF at
SS (setup) and FF (hold). A setup margin is the budget less the time that the
top takes, and a hold margin is the time that the top takes beyond the
minimum. The port-budget script prints this table.

============  ===================  ==============  ==============  ==============  ==============
Interface     Budget               R0              MY              MX              R180
============  ===================  ==============  ==============  ==============  ==============
``req_``      430 ps               +165.6 / +29.8  +178.5 / +35.5  +162.7 / +32.0  +164.1 / +35.2
``rsp_``      430 ps               +235.3 / +33.8  +260.3 / +35.2  +223.5 / +34.7  +280.0 / +38.3
``wr_``       430 ps               +43.8 / +47.6   +55.7 / +55.0   +55.7 / +61.7   +91.7 / +54.6
``ret_``      430 ps               +57.5 / +59.4   +77.2 / +73.7   +28.9 / +74.8   +38.0 / +74.8
``scan_out``  650 ps               +61.5 / +93.0   +36.9 / +114.1  +68.9 / +94.0   +41.7 / +111.9
``scan_in``   600 ps               not timed flat  not timed flat  not timed flat  not timed flat
``scan_en``   300 ps, layout only  not timed flat  not timed flat  not timed flat  not timed flat
``rst_n``     150 ps               +86.2 / +23.3   +47.0 / +35.2   +37.2 / +37.5   +75.1 / +25.4
``clk``       none                 clock pin       clock pin       clock pin       clock pin
============  ===================  ==============  ==============  ==============  ==============

- The least margin of each placement lies on ``ret_free_valid`` (MX, R180),
  ``wr_data`` (R0) and ``scan_out[1]`` (MY); the top's final stage repaired
  ``scan_out[1]`` of the MY copy, which its own extraction read 4.2 ps over.
- ``scan_in`` is not timed flat, because its setup paths are false in the
  top's ``func`` mode. ``scan_en`` is held at 0 in that mode at both levels.
  Its 300 ps budget is used only by the layout, to keep its tree short and to
  let the shift paths get their hold repair.

Hand-off views
--------------

``make handoff`` builds the views below under ``build/handoff/pool/``, and the
partition's own views under ``build/handoff/cluster/``.

================  =================================================
View              Contents
================  =================================================
GDS               the whole macro, partitions merged in
LEF               abstract with pins, obstructions and M9 supply pins
Liberty           one per corner (slow, typical and fast)
Netlist           gate-level, with the scan chains stitched
SPEF              extracted parasitics, one per corner
SDC               one per mode (``func`` and ``shift``), each the files
                  that sign-off times that mode with, joined in their
                  order; the ``func`` SDC holds ``scan_en`` at 0
================  =================================================

Sign-off status
---------------

Both levels are signed off in the release run R14, one ``make signoff`` from a
clean checkout of commit 30b0890, and both pass sign-off's release bars on the
same build:

.. code-block:: text

   SIGNOFF PASS cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pool: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With ``--release``, which runs every check and allows nothing open:

.. code-block:: text

   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pool: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's figures in R14: setup +36.5 ps at SS, hold +5.9 ps at FF, DRC on the
sampled windows, LVS, routing, power and the levels check all pass. The
partition's: setup +25.2 ps, hold +11.3 ps. Run R22 signed the same netlists
and final DEFs off again with the static drop judged at SS (table under Power
pins and static drop), and both levels passed. The project's own checks (flat
timing over both levels, with hold at SS and FF, clock arrival at the port
registers, the port budgets above, scan shift through every chain, the
four-state reset run and the layout targets) pass on the same build.

Eight-bank derivative
---------------------

The derivative ``pool_b8`` has 8 banks in each cluster (``BANKS`` = 8, 32
banks, 37 SRAMs) and the same ports, port timing, clock, reset, scan and power
rules as ``pool``. Only its outline, its cell names and the figures below
differ. Its partition is ``cluster_b8``, in the same four placements. Each
port behaves as in ``pool``: the lookup port registers take the valid bits
ungated, and the first distribution stage drops a request sampled in reset
one edge later (*Sabal-TUE specification*, section Reset).

============================  ==========================  ==========================
Item                          ``pool_b8``                 ``cluster_b8``
============================  ==========================  ==========================
Die                           493.94 x 328.32 um          221.94 x 157.68 um
Spine, channel                50.06 um, 11.88 um
Banks and SRAMs               32 banks, 37 SRAMs          8 banks
Setup at SS, hold at FF       +21.7 ps, +11.4 ps (R20)    +10.6 ps, +14.7 ps (R20)
Static drop at SS, VDD, VSS   1.418%, 1.509% (R23)        0.592%, 0.519% (R23)
============================  ==========================  ==========================

The port budgets of ``cluster_b8`` are those of ``cluster``. The table gives
the least setup and the least hold margin of each interface in each
placement, in ps, from the flat timing of run R20 with SPEF at SS (setup) and
FF (hold).

============  ===================  ==============  ==============  ==============  ==============
Interface     Budget               R0              MY              MX              R180
============  ===================  ==============  ==============  ==============  ==============
``req_``      430 ps               +170.5 / +25.7  +130.4 / +25.9  +156.5 / +28.0  +156.9 / +27.3
``rsp_``      430 ps               +327.1 / +40.7  +322.5 / +42.0  +247.5 / +45.2  +238.5 / +44.6
``wr_``       430 ps               +58.5 / +42.3   +107.7 / +47.0  +81.7 / +44.4   +90.3 / +31.0
``ret_``      430 ps               +48.2 / +59.8   +20.5 / +42.9   +36.3 / +66.9   +37.7 / +67.3
``scan_out``  650 ps               +38.0 / +98.6   +14.5 / +132.1  +53.4 / +98.6   +16.5 / +108.5
``rst_n``     150 ps               +51.2 / +26.2   +54.4 / +25.8   +50.7 / +28.8   +55.2 / +22.7
============  ===================  ==============  ==============  ==============  ==============

``scan_in`` and ``scan_en`` are not timed flat, as in ``pool``. The least
setup margins lie on the chain outputs of the east copies (``scan_out[0]``
of MY and ``scan_out[3]`` of R180), which run about 277 um to the west scan
pins.

``make CONFIGURATION=b8 handoff`` writes the derivative's views under
``build/b8/handoff/pool_b8/`` and ``build/b8/handoff/cluster_b8/``, with the
same contents as the table under Hand-off views, and ``make CONFIGURATION=b8
handoff-check`` reads each one back (R20).

``cluster_b8`` is signed off in R20 and passes the release bars. ``pool_b8``
is not signed off. Sign-off's DRC finds 36 markers of rule M4.S.2 inside the
north-east copy of the partition, where the wires that land on bank 7's
signal pins end 24 nm from the trimmed M4 pads of the grid's vias at the ends
of its supply pins, and its clock
check finds 7 clock pins of the allocator over 60 ps of slew at TT. Every
other check of the top passes, as do the flat timing, clock arrival, port
budgets, scan shift and four-state runs above. The partition's starting
utilization is 54.56% against 53%, since its outline was frozen before the
bank slot lines were added.

Known limits
------------

- The SRAM macros have typical timing views only and carry a 10% derate.
  Timing figures that rest on them, including the Liberty arcs through them,
  are estimates.
- The kit's SRAM macros have no layout, so their cells are empty in the GDS.
- The update rate is measured by the testbench's workload run, for the traffic
  stated in *Sabal-TUE interface*, section Update rate.
