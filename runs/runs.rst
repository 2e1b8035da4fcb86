Runs
====

One row for each run that decided something. Slack is the worst setup slack at
SS and the worst hold slack at FF, in ps; overflow is from global route (a
trial route where the stage was placement). Area is the standard-cell area.
Each record is in this folder under the run's name.

=====  =======  ========  =================  =========  ========  ========  ==============  =====  ===========
Run    Commit   Level     Stage reached      WNS        TNS       Hold      Overflow        DRC    Area (um2)
=====  =======  ========  =================  =========  ========  ========  ==============  =====  ===========
R01    9e95956  both      synthesis          n/a        n/a       n/a       n/a             n/a    n/a
R02a   027a3a9  cluster   placement, 8 bk    -97.7      -335      n/a       45,197 (32%)    n/a    n/a
R02b   027a3a9  cluster   placement, 8 bk    +58.5      0         n/a       1,452 (3.5%)    n/a    n/a
R02c   027a3a9  cluster   placement, 6 bk    +106.1     0         +5.3      71 (1.4%)       n/a    4,642
R03a   027a3a9  cluster   sign-off           +49.7      0         +14.1     none real       0      n/a
R03b   027a3a9  cluster   sign-off           +24.0      0         +12.5     none real       0      5,317
R04    a9f8290  pool      placement          -305.4     -16,199   -20.2     2,691 (0.6%)    n/a    3,947
R05    671eb06  pool      CI checks          n/a        n/a       n/a       n/a             n/a    n/a
R06    5ee5177  pool      sign-off, no DRC   +30.5      0         +9.5      5,368 (2.0%)    n/a    5,923
R07    5218da9  pool      sign-off           -135.9     -1,783    +6.5      7,827 (M6/M7)   0      6,004
R08    576208d  cluster   sign-off, passed   +24.0      0         +12.5     none real       0      5,317
R09    1de7506  pool      detailed route     n/a        n/a       n/a       n/a             225    n/a
R10    3965dba  pool      sign-off, open     +37.9      0         +12.1     8,944 (2.1%)    0      6,049
R11    535d84f  cluster   sign-off, figures  +25.1      0         +13.9     n/a             0      5,439
R11    535d84f  pool      sign-off, figures  +9.8       0         +2.7      11,783          n/a    6,158
R12    bf54f26  cluster   sign-off, passed   +35.4      0         +13.9     n/a             0      5,491
R12    bf54f26  pool      sign-off, failed   +26.7      0         +3.1      n/a             1,005  6,022
R13a   d38c3e0  cluster   sign-off, passed   +25.2      0         +11.3     n/a             0      5,493
R13a   d38c3e0  pool      sign-off, failed   +36.5      0         +5.6      n/a             0      6,027
R13b   4f5e331  pool      sign-off, passed   +36.5      0         +5.9      n/a             0      6,027
R14    30b0890  cluster   release, passed    +25.2      0         +11.3     n/a             0      5,493
R14    30b0890  pool      release, passed    +36.5      0         +5.9      n/a             0      6,027
R15a   1505af7  clus. b8  placement, 1 row   +56.1      0         n/a       2,298 (6.5%)    n/a    n/a
R15b   1505af7  clus. b8  placement, 2 high  +55.2      0         n/a       13,715 (10.5%)  n/a    n/a
R15c   1505af7  clus. b8  placement, fenced  +44.1      0         n/a       48,426 (26%)    n/a    n/a
R16    8c6d297  clus. b8  sign-off, failed   -29.2      -834      +13.0     n/a             0      7,529
R16    8c6d297  pool b8   sign-off, failed   -13.1      -45       +10.6     n/a             47764  6,652
R17    8c6d297  both      layout, release    n/a        n/a       n/a       n/a             n/a    n/a
R18a   855f4c5  clus. b8  placed, regions    -29.5      n/a       n/a       61,608 (36.5%)  n/a    n/a
R18b   855f4c5  clus. b8  placed, regions    -53.3      n/a       n/a       42,874 (23.7%)  n/a    n/a
R18c   88b81f5  clus. b8  placed, lines      +65.1      0         n/a       338 (1.7%)      n/a    n/a
R18d   673745e  clus. b8  slack and slew     +35.5      0         +13.6     360             n/a    7,394
R18e   093f022  clus. b8  slack and slew     -9.0       -9        +12.1     338             n/a    7,326
R19    2b76628  clus. b8  sign-off, failed   +21.7      0         +12.6     n/a             0      7,326
R19    2b76628  pool b8   slack, slew, LVS   +1.0       0         +10.9     28,875          n/a    6,802
R20a   4d90c6f  clus. b8  global route       n/a        n/a       n/a       7,673 (9%)      n/a    n/a
R20    998e74a  clus. b8  sign-off, passed   +10.6      0         +14.7     1,064           0      7,534
R20    998e74a  pool b8   sign-off, failed   +21.7      0         +11.4     11,641          36     6,525
R20b   47a6609  clus. b8  ECO, pad blockage  -89.3      -2,224    +15.2     1,213           n/a    n/a
R20c   bdeed04  clus. b8  ECO, pin-end vias  -48.1      -161      +13.1     1,344           n/a    n/a
R21    4d90c6f  both      layout, release    n/a        n/a       n/a       n/a             n/a    n/a
R22    7f38a95  cluster   release, passed    +25.2      0         +11.3     n/a             0      5,493
R22    7f38a95  pool      release, passed    +36.5      0         +5.9      n/a             0      6,027
R23    7f38a95  clus. b8  sign-off, passed   +10.6      0         +14.7     n/a             0      7,534
R23    7f38a95  pool b8   drop and slack     +21.7      0         +11.4     n/a             n/a    6,525
=====  =======  ========  =================  =========  ========  ========  ==============  =====  ===========

R05, R06, R07, R11, R12, R13 and R14 give the commit that was built, and
every other row gives the commit that recorded the run.

R03b's slack is sign-off's own, on its extraction; R03a's is the flow's. R04
was timed with the partition's views from R03 and ideal clocks; its worst paths
are the scan inputs into the partitions and one engine path.

R05 is the CI check of the top at commit 671eb06 and later: sign-off's lock,
design, bench (14 items) and mutants checks all pass, and the partition's flow
through placement with its gates took 11 minutes from a clean clone.

R06 and R07 are the top's first sign-off runs. R07's setup miss is on the
chain outputs, whose layout was built with a budget that the locked limits
do not allow; its drop, slew, crossing and levels items are in its record.
R08 is the partition's passing run. R09 was stopped in detailed routing with
about 225 router faults left. R10 is the top's last whole run before the
partition's supply straps were widened, open only on the static drop. R11
splits that drop and lays out both levels with the wider straps; its sign-off
runs covered the checks that give the recorded figures, with DRC and LVS on
the partition, and its top figures leave out the partitions' power. R12 is
the closure run from a clean checkout: the partition passes, and the top
fails only on DRC rule M4.W.3, with one port budget missed by 9.0 ps. R13 is
the closure run: R13a from a clean checkout signed off the
partition and left the top with one port without a buffer; R13b redid the
top's final stage on that build, and both levels pass sign-off, its release
bars and every project script.

R14 is the release run: one ``make signoff`` from a clean checkout of
30b0890 signed off both levels and passed every project script, the release
runs of both levels passed on its build, and its layout is byte for byte
that of R13.

R15 to R17 concern the eight-bank derivative, whose levels are named
``cluster_b8`` (clus. b8) and ``pool_b8`` (pool b8). R15 placed its
partition in three arrangements and chose one row of four pairs. R16 is its
first full pass of both levels to GDS, sign-off and the project scripts,
not signed off. R17 rebuilt release 1.0's configuration from a clean
checkout after the derivative's changes, to show its netlists and final DEFs
unchanged.

R20 is the derivative's closure run from a clean checkout, with the
partition at its frozen outline; R20a is its trial of a narrower routing
strip, and R20b its trial of M4 blockages beside the trimmed via pads (6
threads, flow's figures after the ECO stage), whose change was not kept.
R20c tried the removal of the via arrays at the memory pin ends (commit
bdeed04), with the flow's figures after the ECO stage. R21 rebuilt release 1.0's
configuration at the derivative's closure, with its netlists and final DEFs
equal to R14's.

R22 signed release 1.0's configuration off again, with its release bars,
under the locked limits that judge the static drop at SS, on R14's netlists
and final DEFs. R23 laid the derivative out again at the same limits (the
top's final DEF is R20's), with a whole sign-off run and the release bars of
the partition, and power, drop, parasitics and slack runs of the top.
Both rows give the commit at which sign-off ran.
