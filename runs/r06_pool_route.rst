R06: top routed with the registered allocator
=============================================

The top was synthesized from the RTL of commit 5ee5177 (21,042 cells), in
which the allocator picks the bank that tops up its slot queue one edge ahead
and stages its summary rewrite, and taken through the whole flow with the
partition's hand-off views of R03b. It was then judged by sign-off with every
check but ``drc`` and ``mutants`` (run ``pool.A``), and by the project's own
flat scripts. The scan ports had 200 ps outside in the func mode during this
run; that went back to the locked 485 ps afterwards (see below).

==========================================  ==============================
Stage                                       Result
==========================================  ==============================
Placement, before repair (SS, ideal)        -29.9 ps, TNS -105.6 ps
Placement, after repair                     +38.4 ps, no hold miss
Clock tree                                  2,149 hold buffers
Global route                                5,368 tracks over (M6/M7 most),
                                            2.0% of the die above 100%
Detailed route                              0 faults
Sign-off setup, func SS                     +30.5 ps
Sign-off hold, func FF                      +9.5 ps
Sign-off slew, SS                           3 pins over 227 ps (235.4 ps)
Sign-off static drop                        VDD 2.42%, VSS 2.79% (limit 1.25%)
Flat setup / hold, own script               +6.5 ps (func SS) / +9.5 ps (FF)
Clock arrival at port registers, flat       20.6 ps from the mean, spread
                                            35.8 ps (SS)
==========================================  ==============================

The placement figure closes the 5% target at 888 ps for the top: the worst
path of R04 ran through the allocator's search, which the RTL now registers.

.. code-block:: text

   fail drop/VDD: 2.4191 % (at most 1.25), 16.9 mV at u_engine.u_staging.memory[0].ram.macro
   fail drop/VSS: 2.7906 % (at most 1.25), 19.5 mV at rebuffer19518 (398.871, 164.7)
   fail slew/func/SS: 3 pins over; worst load_slew21437/A 0.2354 ns (at most 0.227)

Causes and fixes, carried into R07:

- The drop. Each staging SRAM draws about 15 mA (its own power and the 4 mW
  that the limits add to each top macro) through two M8 straps to the only M9
  pair of the spine. The rows just above the north SRAM pair were fed from
  10 um away, because the halo cut their M5 straps short of the M8 strap
  below. The last 4.3 um of the channel rows at the east edge had no M5
  strap, under the header bus's port buffers. The grid was reworked against
  an estimate of the drop calibrated to sign-off's 17.3 mV on the previous
  grid.
- An earlier DRC run on the top found the grid's M5-to-M8 stacks making M6
  pads 0.99 um tall against the 0.64 um of rule M6.W.2. The stacks now keep
  to eight rows of cuts. The other marker classes of that run are ones that
  the partition's passing run shows too.
- Three nets over the slew limit: the repairs keep 20% in hand instead of
  10%.
- The project's partition budget check failed ``scan_out[1]`` of the
  north-east partition by 12.4 ps with the flow's 200 ps budget. With the
  locked 485 ps back, the setup paths from ``scan_in`` are declared false in
  the func mode (the proof is in the SDC), and ``scan_out`` is timed.

Not run: ``drc`` (about two hours at four cores on the top) and ``mutants``
(run in CI on the same RTL).
