R21: release 1.0 rebuilt at the derivative's closure
====================================================

Since R17, the derivative's closure changed RTL, flow scripts and make files
that release 1.0 shares: the bank slot lines and the ungated lookup valid
bits (package constants that keep release 1.0's logic), chains ordered by
clock gate, trimmed pads on the grid's unnamed via arrays, the ECO stage
after routing, the frozen-outline branch of the outline script and the top's
SRAM clearance. The release configuration was therefore rebuilt as in R17, on
a clean clone of commit 4d90c6f with an empty build folder and the default
thread count of ``make signoff`` (6), with ``make synth-cluster synth-pool
cluster-gds cluster-views pool-gds``. It took 42.5 minutes beside other runs.
Sign-off was not run, since the inputs are those that R14 signed off.

===========================  ==========================================  ============
File                         SHA-1 at 4d90c6f                            Equal to R14
===========================  ==========================================  ============
Partition netlist            5ea88af1834451e9ab97f74de8b60fdfed04dad7    yes
Top netlist                  e4891b98da9995e3da7863cd335442da36543a13    yes
Partition final DEF          4582fd6613650ac2c94ff04c904aec7fd324f89c    yes
Top final DEF                3a526097dbb147fa9584e4c40ea325ee6725c9a3    yes
===========================  ==========================================  ============

The logs show why each change leaves the release alone:

- The via pad step trims only the named via of the memory pins, as at R14
  (``via4_5_216_96_2_1_250_58 has an M4 pad 96 nm tall``, 2,190 vias drawn
  again in the partition and 888 in the top); the release has no unnamed
  via array with such a pad.
- The ECO stage passes both routed databases on unchanged: ``nothing to
  repair, database unchanged`` in the partition (setup +26.9 ps, hold
  +10.7 ps, no limit missed) and ``repair off in this configuration,
  database unchanged`` in the top.
- The outline, scan order and SRAM clearance branches follow settings that
  only the derivative's configurations make; the outline is ``core 172.37 x
  143.10 um at 53.0%``.

The commits after 4d90c6f change only sign-off's pending list, the
testbench and documents, which no stage of the release reads, and (commit
bdeed04) add a branch to the via pad script that only the derivative's
partition turns on (``MACRO_PIN_END_VIAS``); the release was not rebuilt
after it. The
partition's hand-off views were not compared byte for byte with R14's,
since R17 did not record their sums; the top, which reads them, gave R14's
final DEF. The GDS files were not compared, since the stream writer stamps
each with the time it was written. In the top's ECO report the flow's
extraction shows 3 pins over the slew limit, where the release
configuration's comment names one; the pins were not listed.
