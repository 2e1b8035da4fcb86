R08: partition signed off
=========================

The partition's layout of R03b, with hand-off views written again from it,
went through two whole sign-off runs. The first, with ``--record``, passed
every check but ``record``, which wrote the figures to ``runs/signoff.csv``
and then asked for the pending row of the missing record to go. The second
passed every check:

.. code-block:: text

   SIGNOFF PASS cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

==========================  ===================
Figure                      Value
==========================  ===================
Setup slack, SS             +24.0 ps
Hold slack, FF              +12.5 ps
Static drop                 0.62%
Port register skew          14.9 ps
Clock slew at TT            32.8 ps
Power (workload, TT)        62.6 mW
Placed cells                36,345
Cell area                   5,317 um2
Utilization                 56.2%
==========================  ===================

The mutants check caught enough with the full-bank bench run, and coverage
passes. The top's ``levels`` check reads this run.
