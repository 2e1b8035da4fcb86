R17: release 1.0 rebuilt after the derivative
=============================================

The derivative shares the release's RTL, flow scripts and make files, so the
release configuration was rebuilt from a clean clone with an empty build
folder, with the default thread counts of ``make signoff``, and compared with
R14 (commit 30b0890). The run went through synthesis of both levels, the
partition's layout to GDS, its hand-off views and the top's layout to GDS
(``make synth-cluster synth-pool cluster-gds cluster-views pool-gds``). It
did not run sign-off, since its inputs are those that R14 signed off.

It ran twice: at commit 024f44b, which split the configurations, and at
commit 8c6d297, which also changed the bank and outline scripts for the
arrangement trial and the cell names of the RTL. Commits after 8c6d297 change
only documents, tests and scripts that no stage of the release reads.

===========================  ==========================================  ================
File                         SHA-1 (both runs and R14)                   Equal to R14
===========================  ==========================================  ================
Partition netlist            5ea88af1834451e9ab97f74de8b60fdfed04dad7    yes
Top netlist                  e4891b98da9995e3da7863cd335442da36543a13    yes
Partition final DEF          4582fd6613650ac2c94ff04c904aec7fd324f89c    yes
Top final DEF                3a526097dbb147fa9584e4c40ea325ee6725c9a3    yes
===========================  ==========================================  ================

At 8c6d297 the partition's hand-off views that the top reads (LEF, the three
Liberty views, netlist, SPEF of both corners and the mean clock arrival) are
also equal to R14's byte for byte. The GDS files were not compared: they
differ from R14's as files, and the stream writer stamps each one with the
time it was written, so only a comparison shape by shape could tell, and
none was run.
