Sabal-TUE integration notes
===========================

Sabal-TUE is one of the shared table-memory pools of the switch, four per
pipeline and sixteen on the chip. It serves eight match-action processors with
one lookup each per cycle at a fixed latency of eight cycles, takes table
writes on a configuration stream and publishes them by epoch. It also carries a
neighbouring block's 512-bit header bus across with two register stages.

The pool is handed over as one hard macro, ``pool``, which contains four
copies of the hardened ``cluster`` partition. It runs at 1.125 GHz (888 ps) in
ASAP7. The port list and the behaviour at the ports are in *Sabal-TUE
interface*, and the design in *Sabal-TUE specification*.

Instantiation
-------------

``pool`` takes no parameters. ``BANKS`` is fixed in ``pool_pkg`` when the
macro is built (6), so every pool on the chip is
the same macro.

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
     - Keep no bank busy for more than I consecutive cycles. Writes then make
       progress.
   * - B
     - 8 cycles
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

Clock and reset
---------------

- ``clk`` must be the clock of the switch processors, at the same frequency
  and synchronous to them. The pool has no divided clock, and every crossing
  with the switch is synchronous.
- The clock pin is on the west edge at the mouth of the west channel. The
  pool's tree diverges from one point at the die centre, and its insertion
  delay is part of the Liberty views. The chip balances its tree to the pin
  against that insertion delay.
- ``rst_n`` is synchronous and active low, with the 485 ps budget of the west
  interface. The pool has no reset synchronizer, so ``rst_n`` must already be
  synchronous to ``clk``.
- While ``rst_n`` is low no port takes a transfer, and ``hdr_out`` keeps
  following ``hdr_in``. After it rises ``cfg_in_ready`` stays low while the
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

Chains 0 to 15 run through the partitions and 16 to 19 through the top, as
*Sabal-TUE interface*, section Top ports, lists them. Every flop is on a
chain, and the clock gates are held open while ``scan_en`` is 1. Shift runs at
100 MHz with 3 ns input and output budgets on every port. The chains are stitched by
location after placement, so their lengths are known only from the routed
netlist.

Hand-off views
--------------

``make handoff`` builds the views below and writes them under
``build/handoff/``.

================  =================================================
View              Contents
================  =================================================
GDS               the whole macro, partitions merged in
LEF               abstract with pins, obstructions and M9 supply pins
Liberty           one per corner (slow for setup, fast for hold)
Netlist           gate-level, with the scan chains stitched
SPEF              extracted parasitics, one per corner
SDC               one per mode (``func`` and ``shift``)
================  =================================================

Port budgets and pin sides
--------------------------

Budgets are the external delays outside the pool, counted from the mean clock
arrival at its interface registers. Every minimum is 0. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` and outputs see 5 fF.

=========================================  =====  ====  =====================
Ports                                      Edge   Pins  External delay
=========================================  =====  ====  =====================
``proc0_req`` to ``proc3_req``, ``_rsp``   north  588   355 ps
``proc4_req`` to ``proc7_req``, ``_rsp``   south  588   355 ps
``hdr_in``                                 west   512   445 ps
``hdr_out``                                east   512   445 ps
``cfg_in_*``, ``cfg_cpl_*``                west   324   485 ps
``epoch_*``                                west   11    485 ps
``clk``, ``rst_n``                         west   2     485 ps (reset)
``scan_*``                                 west   41    485 ps, 3 ns in shift
=========================================  =====  ====  =====================

The processor pins sit at the middle of the north and south edges, at the ends
of the pool's spine. The header pins spread along the west and east edges.
The other west pins gather around the mouth of the west channel and spill onto
M6 over the west partitions.

Power pins
----------

The supply pins are the M9 straps of the pool's M8/M9 mesh. The chip connects
its grid to them from above. The pool routes signals on M1 to M7, and M8 and M9
carry its power.

The 2.5% static IR limit covers the drop from the M9 pins to the cells, shared
equally between the pool's top and its partitions. The chip's own drop down to
the M9 pins is not part of it. The analysis assumes 6 mW for each bank macro
and 4 mW for each top macro (212 mW of macro power at 8 banks).

Known limits
------------

- The SRAM macros have typical timing views only and carry a 10% derate.
  Timing figures that rest on them, including the Liberty arcs through them,
  are estimates.
- The update rate of 95% holds only for the traffic stated in *Sabal-TUE
  interface*, section Update rate. It is measured by the testbench's workload
  run, not on silicon.
- ``BANKS`` is not final. Capacity (256 entries per bank, 8,192 at 8 banks)
  and the update rate both fall if it is set below 8.
- The pin counts, sizes and power figures in these notes are derived from
  the design, not measured.
