R04: top-level floorplan and placement
======================================

The top was floorplanned from the partition's abstract and placed with the
partition's timing views, at SS with ideal clocks and before timing repair.

The scripts derive a die of 399.11 x 319.14 um: a 50.06 um spine (the
narrowest width of at least 50 um that keeps the mirrored copies' pins on the
top's tracks), 11.88 um channels (the widest under 12 um that keeps the R0 and
MX copies' M2 and M4 pins on track), and the partitions at NW R0, NE MY, SW MX
and SE R180. The pin placer treats an edge that touches a partition as closed
on every layer, so the 1,402 west and east pins are placed by script on M6.

An earlier run kept the epoch counters at the west mouth and missed by 64 ps
on a commit that clears a counter 190 um away, so only the strobe and
``epoch_cur`` registers stay at the mouth now. In the last run every
functional partition port meets setup and hold:

========  ============  ===========
Ports     Worst setup   Worst hold
========  ============  ===========
``wr_``   +273 ps
``ret_``  +135 ps
``rsp_``  +457 ps       +129 ps
``req_``  +467 ps
========  ============  ===========

.. code-block:: text

   u_allocator.summary[177] -> ... -> u_scheduler.wr_clear   -269.2  (24 levels, no long wire)

The worst setup (-305.4 ps, TNS -16,199 ps) is on ``scan_en`` and ``scan_in``
into the partitions, whose budgets the top's 485 ps of outside delay and the
partition's own budget cannot both meet at 888 ps; sign-off holds ``scan_en``
at 0 in the func mode. The engine path above swung from -15 to -269 ps with
sizing and needed a pipeline cut, which the engine has since had; the top has
not been placed again with it. Hold was -20.2 ps with ideal clocks, and five
``hdr_out`` pins broke the 227 ps transition limit (worst -39 ps). A trial
global route left no edge over its raw capacity (0.6% of the die above 100%).
