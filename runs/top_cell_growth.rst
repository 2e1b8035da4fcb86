R10: growth of the top's cell count
===================================

Sign-off counts 21,035 cells in the top's synthesized netlist and 41,920 in the
layout of R10 (commit 3965dba). We counted the instances of every database that
the flow wrote for that layout, by master type and by the name that each step
gives the cells it inserts, and traced the inserted buffers to the registers
and ports on either side of them. No design file was changed.

Sign-off's ``placed_cells`` counts the standard cells and the tie cells. It
leaves out the tap and end cells, the fillers and decaps, and the nine macros.
That selection gives exactly 41,920 cells and the 6,048.6 um2 of
``cell_area_um2`` on the final database, and no other choice of master types
comes to 41,920. In the same way ``synth_cells`` is the 21,033 logic cells of
synthesis with its two tie cells, and ``logic_cells`` (20,990) also leaves out
the 43 buffers that synthesis put in.

Cells by group at the end of each stage, counted as sign-off counts them, with
the area in the final layout:

==================================  =========  =========  =========  ==========  =========  =========  ==========
Group                               Synthesis  Floorplan  Placement  Clock tree  Routing    Final      Area (um2)
==================================  =========  =========  =========  ==========  =========  =========  ==========
Synthesized cells                   21,033     21,033     20,531     20,461      20,455     20,455     4,297.9
Tie cells                           2          2          352        352         352        352        15.4
Header repeaters                               512        512        512         512        512        52.3
Port and scan-in buffers                                  1,688      1,668       1,667      1,667      128.4
``repair_design`` repeaters                               9,666      9,140       9,274      9,287      680.8
Setup repair buffers and gates                            3,215      3,685       3,979      3,979      321.1
Hold buffers                                                         2,585       5,187      5,187      441.0
Clock tree buffers                                                   480         481        481        111.7
Counted as ``placed_cells``         21,035     21,547     35,964     38,883      41,907     41,920     6,048.6
Cell area counted (um2)             3,670.5    4,332.8    5,331.1    5,645.6     6,047.6    6,048.6
Tap and end cells, not counted                 3,806      3,806      3,806       3,806      3,806      111.0
Fillers and decaps, not counted                                                  66,846     66,866     10,981.9
==================================  =========  =========  =========  ==========  =========  =========  ==========

The growth of 20,885 cells is therefore 9,287 ``repair_design`` repeaters,
5,187 hold buffers, 3,979 setup repair cells, 1,667 port buffers, 512 header
repeaters, 481 clock buffers and 350 tie cells, less 578 synthesized cells
(mostly inverters and buffers) that the repairs took out. The floorplan adds
little in count, but its scan swap of 8,367 flops adds 610 um2. Placement is
the post-placement repair database, and routing includes the fill step. The
repairs also resized cells without adding any (30,759 resizings after placement,
14,804 in the clock-tree step), and 7,768 of the synthesized cells that remain
have another master than after the floorplan.

The largest group
-----------------

The ``repair_design`` repeaters are 8,746 ``rebuffer`` cells and 541
``load_slew`` cells. Global placement put in 11,994 of the former when it
repaired slew, load and fanout in its timing-driven iterations, most of them at
the first, at an overflow of 0.27. Resizing, global route and the final step
added the latter.

.. code-block:: text

   Perform port buffering...
   [INFO RSZ-0027] Inserted 839 BUFx3_ASAP7_75t_SL input buffers.
   [INFO RSZ-0028] Inserted 1598 BUFx3_ASAP7_75t_SL output buffers.
         100 |   0.2747 |  8.573732e+05 |   -0.06% |  1.87e-01 |
   [INFO GPL-0107] Timing-driven: repair_design delta area: 616.092 um^2 (+23.96%)
   [INFO GPL-1013] Total timing-driven delta area: 653.30 (+25.40%)

We followed each repeater of the final layout back to its launching registers
and forward to its capturing ones:

==========================================================  =========
Path                                                        Repeaters
==========================================================  =========
Half merge to the output registers of the far edge          3,126
Partition response pins to the half merge across the spine  1,767
Header bus (380 in, 640 between the stages, 617 out)        1,637
Update engine                                               1,208
``scan_en`` to the 8,405 scan-enable pins                   591
Top registers to partition input pins                       574
Request input registers to the distribution registers       361
Other                                                       23
==========================================================  =========

Each half merge sits over its partitions' response pins, and 520 of its 1,040
bits go to the processor ports on the far edge. These 1,040 far bits run a
median 256 um from merge register to output register, against 63 um for the
near bits, and get a repeater about every 63 um:

.. code-block:: text

   u_merge_north.entry[867]   SDFHx1   (220.8, 285.8)
   rebuffer6280               INVx3    (220.0, 285.8)
   rebuffer6283               INVx3    (216.5, 225.0)
   rebuffer6282               INVx3    (216.9, 161.3)
   rebuffer6281               INVx3    (216.9,  97.1)
   _26286_ (to u_output_south.rsp_n[359])  (216.7, 33.3)

That length follows from the port sides of the specification and the height of
the response pins. The mirrored copies put the same pins next to the channel in
both halves, so no pin order brings the far ports of both halves closer. The
header bus runs about 480 um per bit from ``hdr_in`` to ``hdr_out`` (medians
157, 202 and 126 um for its three legs), so its repeaters are needed as well.

The 1,767 repeaters on the partition pins have no cause in the floorplan or the
constraints. In the partition's hand-off netlist, 461 of each partition's
response pins are driven by an ``HB1xp67`` port buffer (23.04 fF limit) and the
rest by ``BUFx2`` (92.16 fF). Of the weak pins, the 922 whose merge logic
stands across the spine carry 1,787 buffers and the 922 on the near side carry
15. The 1,158 ``BUFx2`` pins that cross the spine carry 3.

.. code-block:: text

   HB1xp67_ASAP7_75t_R output1124 (rsp_entry[800])
   pin("rsp_entry[800]") ... max_capacitance : 23.04000;

``HB1xp67`` is on the flow's don't-use list (``*xp*_ASAP7*``). The partition
had no such port buffer after resizing and 474 after the post-placement repair
in a partition run made after R08, and R08's final database has 461. The stock
post-placement repair step does not set the don't-use list, while the
placement, resizing, clock-tree and global-route steps do. The top shows the
same step at work, with no ``xp`` cell before it, 3,780 after it and 2,592 in
the final layout. The flow now sets the list in a hook ahead of that step at
both levels, and before the repair on extracted wires at the top (commit
666a339). In run R12 the top placed 41,099 counted cells (821 fewer than R10) and
the partition 37,570 (1,225 more than R08's 36,345, which we have not
broken down). The groups were not counted again in R12.

We also placed the database that R10's placement read again, in a scratch
folder and with the stage's own commands, once as the flow does and once
without ``-timing_driven``, and followed each with resizing and the
post-placement repair. The timed run reproduced the flow's 11,994 ``rebuffer``
cells and 782 ``load_slew`` cells and ended at 36,795 counted cells (+87.0 ps).
Without timing the resizing step found 4,503 slew violations and added 6,136
buffers, the placement started at -356.9 ps (TNS -140.7 ns), and the repair
ended at 35,586 cells (+61.8 ps). The flow's own database has 35,964 at that
point. The repeaters follow from the wires, not from the placement mode.

The hold buffers, the second group, sit mostly on the scan shift paths
(2,116, since the flow leaves ``scan_en`` free), on ``hdr_in`` (710), the
processor requests (683) and the configuration inputs (606), on the partition
response pins (547) and before the response ports (270).

Not checked
-----------

- Groups follow the names that each step gives its cells and the first
  database in which a name appears. A repeater whose net has several
  destinations is counted once, under the first path that matches.
- The scratch placements ran no clock tree, hold repair or routing, and the
  post-placement repair differs between runs by several hundred cells.
- The engine's repeaters and those toward the partition inputs were not
  examined net by net, nor were the causes of the hold buffers.
- The floorplan databases in the flow's results were written again after
  placement (02:14 against 01:52). Their instance counts match the database
  that placement read.
- R08's own stage databases of the partition were no longer there, so the step
  that brought in its ``HB1xp67`` port buffers was seen in a later partition
  run and in the top.
- A larger output load on the partition's response pins (about 10 fF, what
  50 um of spine wire and a register pin present, against 5 fF) was not tried.
- Sign-off's own code was not read. The definition of ``placed_cells`` rests on
  the exact match of count and area.
