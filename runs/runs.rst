.. ------------------------------------------------------------------
.. runs.rst  Table of implementation runs
.. ------------------------------------------------------------------

======================
Lovcen-SFC runs
======================

1 Runs
======

Every run that decided something is listed below, failed ones too.
Timing is setup at the slow corner (SS, 0.63 V, 100 C) with the
functional constraints, placement parasitics and ideal clocks. Hold,
overflow and DRC are given once a stage has them. Runs marked with a
commit were made on that commit; the others ran on the working tree
just before it, while units were still being integrated.

===== ========== ==================== ========= ============ ======= ============= ====== ========== ======= ==========
Run   Level      Stage reached        WNS (ps)  TNS (ps)     Hold    Overflow      DRC    Area (um2) Cells   Commit
===== ========== ==================== ========= ============ ======= ============= ====== ========== ======= ==========
S1    sfc_slice  synthesis            +4 est.   n/a          n/a     n/a           n/a    10,340     37,608  before 9208114
S2    sfc_slice  global placement     -25.7     -36.5        n/a     1 track (GR)  n/a    11,876     45,865  before e95f334
T1    lovcen_sfc synthesis            -9 est.   n/a          n/a     n/a           n/a    11,225     60,425  before a909701
T2    lovcen_sfc global placement     -824.6    -124,200     n/a     10,235 (GR)   n/a    n/a        64,025  before e95f334
T3    lovcen_sfc synthesis            -8 est.   n/a          n/a     n/a           n/a    8,328      41,548  3d700ed
T4    lovcen_sfc global placement     -312      -12,000      n/a     not run       n/a    n/a        78,436  before 3d700ed
S3    sfc_slice  global placement     -5.4      -5.4         n/a     not run       n/a    11,892     37,190  a03d698
T5    lovcen_sfc global placement     -361.2    -4,264       n/a     not run       n/a    235,970    n/a     a03d698
S4    sfc_slice  routing              +24.2     0            +12.1   6 (GR)        78     7,454      49,214  before 4a8de6b
S5    sfc_slice  sign-off, whole      +31.5     0            +10.5   n/a           49     7,361      49,214  before 4a8de6b
S7    sfc_slice  sign-off, scratch    +31.4     0            +12.3   n/a           0      7,420      51,138  scratch, fixes of 4a8de6b
T6    lovcen_sfc global placement     -22.7     -22.7        n/a     not run       n/a    n/a        n/a     02c4c2d
S8    sfc_slice  sign-off, whole      +31.4     0            +12.3   n/a           0      7,420      n/a     ca714b6
T7    lovcen_sfc global route         -131      n/a          -63     not run       n/a    n/a        n/a     scratch
T8    lovcen_sfc global route         -652.9    -377,307     -137.2  GRT-0232      n/a    n/a        n/a     scratch
T9    lovcen_sfc routing              -496.6    -358,019     -73.6   allowed       45,109 n/a        n/a     scratch
T10   lovcen_sfc sign-off, partial    -133.7    n/a          +6.0    allowed       48,391 n/a        n/a     7143298
S9    sfc_slice  sign-off, whole      +46.5     0            +11.5   n/a           0      7,225      n/a     7143298
T11   lovcen_sfc global route         -659.2    -974,034     -374.0  allowed       n/a    n/a        n/a     scratch
S10   sfc_slice  sign-off, whole      +50.5     0            +7.5    n/a           0      7,253      n/a     5a5c5e7
T12   lovcen_sfc sign-off, partial    -223.9    n/a          -6.6    allowed       57,564 n/a        n/a     5a5c5e7
S11   sfc_slice  sign-off, whole      +50.5     0            +7.5    n/a           0      7,253      n/a     df24edc
T13   lovcen_sfc sign-off, partial    -346.0    -382,600     -85.9   allowed       56,917 n/a        n/a     2aee77e
T14   lovcen_sfc sign-off, stopped    -346.0    -382,600     -85.9   allowed       56,917 n/a        n/a     6382767
T15   lovcen_sfc routing              -241.6    n/a          -52.0   4,910         45,089 n/a        n/a     scratch
T16   lovcen_sfc routing, stopped     -125.2    n/a          -12.1   27,311        3,229  n/a        n/a     scratch
T17   lovcen_sfc sign-off, whole      -161.9    -229,800     -67.9   19,827        2,199  15,731     42,236  b27443c
S12   sfc_slice  sign-off, whole      +21.4     0            +12.1   n/a           0      7,280      37,549  767a838
P1    lovcen_sfc global route         -206.9    n/a          +10.2   14,007        n/a    n/a        n/a     scratch
P2    lovcen_sfc routing, stopped     -325.8    n/a          -32.9   14,501        14,378 n/a        n/a     scratch
P3    lovcen_sfc global route         n/a       n/a          n/a     16,531        n/a    n/a        n/a     scratch
P4    lovcen_sfc routing, stopped     -142.7    n/a          -10.5   17,451        6,135  n/a        n/a     scratch
P5    lovcen_sfc routing              -58.1     n/a          -1.5    18,663        57     n/a        n/a     scratch
C1    lovcen_sfc routing, stopped     n/a       n/a          n/a     not read      n/a    n/a        n/a     scratch
C2    lovcen_sfc sign-off, partial    +12.2     n/a          +6.0    13,689        1,994  15,528     n/a     eb1d916
C3    lovcen_sfc sign-off, partial    -60.3     n/a          -3.3    12,830        2,194  15,268     n/a     scratch
T19   lovcen_sfc sign-off, whole      -24.0     -65.8        -12.2   14,352        0      15,572     42,236  329bdc8
E1    sfc_slice  ECO, sign-off, whole +53.2     0            +7.1    n/a           0      7,290      n/a     8888b8f
E2    lovcen_sfc ECO, routing trial   -184.4    -142,041     +2.3    allowed       2,172  225,921    n/a     8ab45d9
E3    sfc_slice  ECO, sign-off, whole +23.5     0            +8.1    n/a           0      7,302      n/a     62df9d4
S12b  sfc_slice  sign-off, whole      +21.4     0            +12.1   n/a           0      7,280      37,549  dbf341c
E4    lovcen_sfc ECO, routing trial   -133.3    -1,501       -1.3    allowed       636    n/a        n/a     8bc8ef0
E5    sfc_slice  ECO, sign-off, whole +27.7     0            +8.1    n/a           0      7,307      n/a     1d337cd
E5-B  sfc_slice  ECO, sign-off, whole +27.7     0            +8.1    n/a           0      7,307      n/a     eb77db2
C4    lovcen_sfc routing, stopped     -268 (GR) n/a          n/a     not read      17,943 n/a        n/a     d7c03e9
C5    lovcen_sfc sign-off, partial    -12.3     -12.3        -6.3    18,168        0      15,481     42,236  ce02118
C6    lovcen_sfc sign-off, partial    +20.4     0            +3.8    18,506        0      15,141     42,236  6e16aab
T20a  lovcen_sfc routing              -40.6     -1,389       -0.0    10,968        0      n/a        n/a     scratch
T20h  lovcen_sfc routing, fixed       -22.6     -22.6        +4.0    9,576         0      n/a        n/a     scratch
T20   lovcen_sfc sign-off, whole      -97.0     n/a          -6.6    9,576         0      15,584     42,236  d0d203e
T21   lovcen_sfc sign-off, whole      -66.3     -160.7       +4.4    n/a           0      15,532     42,236  11c0faf
T22   lovcen_sfc sign-off, partial    -19.2     -72.7        n/a     n/a           0      n/a        42,236  6a02885
T23   lovcen_sfc routing, stopped     +1.8      n/a          +10.4   n/a           0      n/a        42,236  scratch
T24   lovcen_sfc sign-off, whole      -11.1     -11.1        +6.9    n/a           0      15,281     42,236  c1ab967
E6    sfc_slice  ECO, sign-off, whole +23.7     0            +5.9    n/a           0      7,283      n/a     c1ab967
E7    lovcen_sfc ECO, sign-off, part. -117.1    -270.7       +4.6    allowed       0      n/a        n/a     c1ab967
S12c  sfc_slice  sign-off, whole      +21.4     0            +12.1   n/a           0      7,280      37,549  93d1509
T25   lovcen_sfc sign-off, stopped    -5.8      -5.8         +9.4    n/a           0      n/a        n/a     bc0cbd9
T25p  lovcen_sfc sign-off, partial    -5.8      -5.8         +9.4    n/a           0      n/a        n/a     8092086
X1    lovcen_sfc routing, stopped     n/a       n/a          n/a     n/a           1,172  n/a        n/a     scratch
E8s   sfc_slice  ECO, sign-off, whole +24.1     0            +5.9    n/a           0      n/a        n/a     9c1819e
E8a   lovcen_sfc ECO, routing         -78.7     n/a          n/a     n/a           0      n/a        n/a     9c1819e
E8    lovcen_sfc ECO, sign-off, part. +8.2      0            +4.2    n/a           0      n/a        n/a     30e8caf
T26   lovcen_sfc routing              -19.9     -64.7        -9.9    n/a           0      n/a        n/a     before 9485636
T27   lovcen_sfc repair rounds        -71.6     -247.8       +25.3   n/a           0      n/a        n/a     312ebdf
T28   lovcen_sfc round at SS, stopped +15.3 GR  n/a          +24.5   n/a           6      n/a        n/a     9d2bc6f
T25v  lovcen_sfc sign-off, stopped    -5.8      -5.8         +9.4    n/a           n/a    n/a        n/a     26ceccd
T25w  lovcen_sfc sign-off, killed     -5.8      -5.8         +9.4    n/a           n/a    n/a        n/a     26ceccd
T25d  lovcen_sfc sign-off, DRC only   n/a       n/a          n/a     n/a           0      n/a        n/a     26ceccd
E8v   lovcen_sfc ECO, sign-off, kill. n/a       n/a          n/a     n/a           n/a    n/a        n/a     26ceccd
E8x   lovcen_sfc ECO, sign-off, part. +8.2      0            +4.2    n/a           n/a    n/a        n/a     26ceccd
E8d   lovcen_sfc ECO, DRC only        n/a       n/a          n/a     n/a           0      n/a        n/a     26ceccd
T25x  lovcen_sfc sign-off, whole      -5.8      -5.8         +9.5    n/a           0      15,257     42,236  ec92655
E8y   lovcen_sfc ECO, sign-off, whole +8.2      0            +4.2    n/a           0      n/a        n/a     3514bbb
S13   sfc_slice  sign-off, whole      +33.8     0            +11.4   n/a           0      7,355      37,496  e0d9ae0
T25r  lovcen_sfc routing, stopped     n/a       n/a          n/a     14.3% GR      0      n/a        n/a     7e74978
T29a  lovcen_sfc routing, failed      -122.5    n/a          -2.1    15.0% GR      361    n/a        42,132  scratch
S14   sfc_slice  sign-off, whole      +38.6     0            +11.9   n/a           0      7,385      37,496  782da2d
T29b  lovcen_sfc sign-off, partial    +16.1     0            +11.6   14.4% GR      0      n/a        42,132  2ed8760
T29   lovcen_sfc sign-off, whole      +16.1     0            +11.6   n/a           0      15,082     42,132  2ed8760
E9s   sfc_slice  ECO, sign-off, whole +26.1     0            +8.5    n/a           0      7,430      n/a     0708a12
E9a   lovcen_sfc ECO, sign-off, part. -48.4     -73.3        n/a     n/a           0      n/a        n/a     0708a12
E9    lovcen_sfc ECO, sign-off, whole +12.4     0            +6.5    n/a           0      15,101     42,132  6000091
E9r   lovcen_sfc ECO, sign-off, whole +12.4     0            +6.5    n/a           0      15,101     42,132  6000091
S15   sfc_slice  sign-off, whole      +38.6     0            +11.9   n/a           0      7,385      37,496  before 155f0c9
T30   lovcen_sfc routing, failed      -217.3    n/a          +7.8    14% GR        807    n/a        42,177  before 83b6020
T31a  lovcen_sfc routing, failed      +13.4     n/a          -4.6    14% GR        11     n/a        42,177  before 83b6020
T31   lovcen_sfc sign-off, whole      +39.0     0            +4.7    n/a           0      15,427     42,177  83b6020
E10s  sfc_slice  ECO, sign-off, whole +12.5     0            +8.5    n/a           0      7,438      n/a     83b6020
E10   lovcen_sfc ECO, routing, failed +15.8     n/a          n/a     n/a           10,489 n/a        42,177  83b6020
S16   sfc_slice  sign-off, whole      +38.6     0            +11.9   n/a           0      7,385      37,496  b32459f
T32   lovcen_sfc sign-off, whole      +20.0     0            +9.8    n/a           0      15,405     42,177  b32459f
E11s  sfc_slice  ECO, sign-off, whole +12.5     0            +8.5    n/a           0      7,437      n/a     b32459f
E11a  lovcen_sfc ECO, route, stopped  -51.0 GR  n/a          +4.5 GR 2,103 GR      24-92  n/a        42,177  b32459f
E11b  lovcen_sfc ECO, route, stopped  n/a       n/a          n/a     2,103 GR      4,736  n/a        42,177  dc6d538
E11c  lovcen_sfc ECO, route, stopped  -74.7     n/a          -1.0    2,103 GR      1,833  n/a        42,177  5634a8f
E11   lovcen_sfc ECO, sign-off, whole +19.3     0            +5.2    n/a           0      15,407     42,177  38a0d4e
===== ========== ==================== ========= ============ ======= ============= ====== ========== ======= ==========

Area is the cell area of the level, or at the top's placement the die's
placed area that the legalizer reports. T4 ran on a scratch copy of the
top's flow with the slice links held in place and a slice view that
holds every slice pin to its 350 ps budget. From S8 on, hold is at
FF after routing, DRC is the router's marker count, and sign-off
figures are those of the run's report at SS with extracted wires. T11
is the T10 flow with every cell padded by a site. T12 stopped before
its routing, DRC and mutant checks when the RTL changed. T14 ran
T13's layout again and was stopped in its DRC check. T15 to T17 ran on
scratch copies of the flow that commits 1f3f886 to b27443c then took;
T16's figures are at global route, its routing was stopped. T17's DRC
figure is the router's marker count, 1,709 of them RightWayOnGridOnly
on the edge pins. S12 is the slice at a staging window of 24 entries;
its whole run failed only its record check, whose figures run S12-R
renewed (bench, power and slack, with --record), and S12b, a second
whole run of the same layout, gave SIGNOFF PASS. T19-L ran T19's
levels check alone against S12b, and passed. P1 to P5 ran on a
scratch copy of the flow that commits 0442986 to 329bdc8 took, on the
slice of S11, and give their figures after the repair at global
route; their records are in 11_top_pins_crossings.rst. C1 to C3 ran
on scratch copies of T17's placement with the designed clock tree of
commit eb1d916. T19's hold is at SS, where it misses; at FF it is met.
E1 and E2 are the hold and transition ECO on S11 and T17, E3 on S12
with the clock arrivals of T19, and E4 on T19, whose figures are the
router's own extraction; the ECO's hold is judged at 10 ps of
uncertainty, and its records are in 09_eco.rst. Run E3-R renewed
E3's bench, power (18.6 mW) and drop (0.35%) figures with the memory
views without placeholder power (--only with --record). E5-B is a
second whole run of E5's layout once the pending rows that E5 had
closed were gone, and gave SIGNOFF PASS. C4 to C6 ran the clock stage of their commits on T19's placement,
judged by sign-off's clocks and slack checks; their records are in
10_top_clock.rst. T20a to T20h ran on scratch copies of the flow that
commit d0d203e took, with the figures of the router's own extraction
(T20h after the fix stage that follows detailed routing), and T20 is
the whole sign-off of T20h; their records are in
12_top_crossing_tracks.rst. T21 adds the clock stage of C6, and its hold
is the worse of SS (+9.3 ps) and FF (+4.4 ps). S12c to E8 were built afresh from the committed
flow on a new machine; their records are in 14_top_rounds.rst. T25
was stopped in its DRC check, after every other check but mutants had
reported, and T25p renewed its slack and slew figures. X1 is T25's
detailed route with the crossing fences kept, in a scratch copy, and
was stopped unconverged. E8a's setup figure is flat timing on its
extracted wires, and its DRC figure the router's. E8's hold is at FF
with 10 ps of uncertainty. T26 to T28 route the crossings inside their
fences (records in 15_top_fences.rst): T26's figures are those of its
detailed route on the router's extraction, T27's and T28's those at
the end of their last round, on global routes (GR), with the router's
markers; T28 is on the branch crossing-fences and was stopped when its
round at SS left six shorts. T25v to E8x judge the layouts of T25 and E8
again (record in 15_top_fences.rst, section 5); T25v and E8v were
stopped after their parasitics check, T25w was killed for memory in
its DRC check before its drop, exceptions, clocks, constrained, sdc
and routing checks (which T25 had passed), and E8x ran every check of
the ECO revision but DRC. E8d ran the ECO revision's DRC check alone on
E8's layout. T25x is the whole sign-off of T25's layout, run
alone to its end. E8y is the whole sign-off of E8's layout, run
alone to its end. S13 to E9 were built afresh from the committed
flow on a new machine, with the memories' corner derate of
``scripts/memory_derate.py`` and the reset handshake (records in
16_reset_handshake.rst). T25r is commit 7e74978's top built again as
a control and stopped after its detailed route, which left no
violation. T29a is the top on the slice of S13, whose pins the pin
placer had reordered: its overflow is the global route's share of the
die over 100%, and its DRC figure the violations that its detailed
route left; its repair round left 2,617 and was not extracted. S14 is
the slice with its pins in their spans, T29b the slack and electrical
checks of T29's layout, and T29 its whole sign-off, run alone. E9a is
the slack check of the ECO revision before its sizing round
(``9_finish``); E9 is its whole sign-off, run alone, whose power,
drop and levels checks stopped on the slice's ECO run, which the
configuration reads from ``build/signoff/sfc_slice_eco/`` and which
had been made in another folder. E9r is the same whole sign-off with
that folder linked to the slice's run E9s.

S15 to E10 were built for the reset fix of commit 155f0c9 (records in
17_status_pointers.rst). S15 signs off S14's layout again with the
new RTL and testbench. T30 ran the flow of T29 and failed in its
third repair round, whose figures are given: its WNS is that of its
detailed route, its hold that of global route, and its DRC figure the
shorts that extraction refused. T31a is the first attempt on the
flow of commit 83b6020 without the rip-up of marked nets, stopped in
its first repair round with 11 violations; its figures are those of
its detailed route. T31's hold is at SS (+10.0 ps at FF). E10 is the
top's ECO on T31, which stopped in its first setup round, whose WNS
on global routes and final marker count are given.

S16 to E11 were built afresh from the committed flow on this machine
(records in 19_eco_current_rtl.rst). S16 is the slice of S14 built
again and signed off, T32 a new top layout of the same flow, since its
fenced first route is cut by wall time; T32's hold is at SS (+10.2 ps
at FF). E11s is the slice's ECO against T32's arrivals. E11a to E11c
are the top's ECO attempts on T32, stopped in their first stage: E11a's
WNS and hold are on global routes, its DRC figure the range that its
route cycled in; E11b's and E11c's DRC figures are the violations that
their last route call left, E11c's WNS and hold (both corners) on the
router's extraction. E11 is the ECO with the keep-out box, and its
whole sign-off; its hold is at FF with 10 ps of uncertainty.

The testbench and mutant runs are listed below.

===== ===================================== ========================= ==========
Run   Check                                 Result                    Commit
===== ===================================== ========================= ==========
B1    bench, twelve runs                    0 passed                  before 4c5587d
B2    bench, twelve runs                    11 passed, 7,344 rows     before a03d698
B3    bench, twelve runs                    12 passed, 7,240 rows     a03d698
M1    mutants, top draw                     22 of 30 all (73%),       9458813
                                            15 of 20 control (75%)
B4    bench, twelve runs                    12 passed, 8,000 rows     0dc59b5
M2    mutants, top draw                     24 of 30 all (80%),       0dc59b5
                                            18 of 20 control (90%)
B5    bench, twelve runs, one-edge reset    12 passed, 8,000 rows;    c5b27f4
                                            coverage 99.9% lines and
                                            99.8% branches at the top
M3    mutants, top draw                     25 of 30 all (83%),       c5b27f4
                                            18 of 20 control (90%)
B6    bench, twelve runs, drive delay on    12 passed, 8,000 rows,    040db9c
      the port models (T17-G)               2,834 cycles; gate
                                            simulation of T17's
                                            netlist 24 of 24
M4    mutants, top draw                     25 of 30 all (83%),       040db9c
                                            18 of 20 control (90%)
B7    bench, twelve runs, depth 24          12 passed, 8,000 rows,    ea3399f
                                            2,834 cycles
M5    mutants, top draw, depth 24           25 of 30 all (83%),       ea3399f
                                            17 of 20 control (85%)
M6    mutants, top draw                     25 of 30 all (83%),       f11a137
                                            18 of 20 control (90%)
B8    bench, twelve runs, link gate check   12 passed; design check   before c97ab7a
      bound to the clock gate cell          refused the bind
B9    bench, twelve runs, S8, S10, L4, L5   12 passed, 8,000 rows;    c97ab7a
      cases (make test)                     coverage 99.9%/99.8% top,
                                            100%/100% slice; mutants
                                            25 of 30, 18 of 20
B10   bench, twelve runs, 96-entry panels   12 passed, 8,000 rows,    8202758
                                            2,834 cycles; edge run
                                            11,539 cycles
M7    mutants, top draw                     25 of 30 all (83%),       8202758
                                            18 of 20 control (90%)
M8    mutants, top draw                     25 of 30 all (83%),       ac240a3
                                            18 of 20 control (90%)
B11   bench, workload, transposed and       4,490 rows at depth 24,   fa56715
      blocked-sparse jobs, three seeds      4,840 at 32, 4,915 at 48
B12   bench, fourteen runs with             16 items passed; the      2ed8760
      core_reset_edge and ahb_reset_edge    edge runs fail 9 of 36
                                            and 13 of 25 cases on
                                            the RTL before 5e2be32
M9    mutants, top draw                     25 of 30 all (83%),       2ed8760
                                            18 of 20 control (90%)
B13   bench, core_reset_status              6 of 20 cases fail on     4301ce1
                                            the RTL of 083ed09, 20
                                            of 20 pass on 155f0c9
M10   mutants, top draw, completion_fill    25 of 30 all (83%),       e9cf158
                                            18 of 20 control (90%);
                                            T31 on 83b6020: 24 of
                                            30 (80%)
S15m  bench, coverage and mutants, slice    15 bench items passed;    e9cf158
                                            26 of 30 all (87%), 19
                                            of 20 control (95%);
                                            E10sm the same on the
                                            ECO slice
B14   bench, run transposed with a          fails on the deleted      123db08
      compress job after transposed         unskew_column clear at
      strips on every slice                 seeds 1 to 3, passes on
                                            the RTL
M11   bench, coverage and mutants, top      16 bench items passed;    123db08
                                            25 of 30 all (83%), 18
                                            of 20 control (90%)
M12   bench, coverage and mutants, slice    15 bench items passed;    123db08
                                            26 of 30 all (87%), 19
                                            of 20 control (95%);
                                            M13 the same on the ECO
                                            slice
===== ===================================== ========================= ==========

2 Records
=========

The records of the decisive runs are listed below.

======================================= ==============================================
Record                                  Decision
======================================= ==============================================
01_first_synthesis.rst                  Slice outline from S1, top over its size
02_top_rework.rst                       Top shrunk and slice links added, T1 to T4
03_bench_first_pass.rst                 Bench from failing to passing, throughput
04_slice_route.rst                      Slice clock tree, routing, GDS and sign-off
05_top_route.rst                        Top clock tree, channel, routing and sign-off
06_top_channel.rst                      Slice pins, top channel, mesh and whole sign-off T17
07_slice_depth.rst                      Staging window at 24 entries: size, throughput, outline
08_function_tests.rst                   Mutant survivors traced to the ports, S8 and S10
                                        tested, L4 and L5 measured, mutant 109 caught
09_eco.rst                              Hold and transition ECO, runs E1 to E5
10_top_clock.rst                        Designed top clock tree, runs C1 to C6
11_top_pins_crossings.rst               Pins on tracks, straight crossings, regions, drop
12_top_crossing_tracks.rst              Spaced and fenced crossing tracks, fix after
                                        route, runs T20a to T21
13_top_repair.rst                       Repair on sign-off's parasitics, SLVT clock
                                        pads, runs T22 to T24, ECO E6 and E7
14_top_rounds.rst                       Third repair round, ECO setup rounds, crossing
                                        coupling, runs S12c, T25, X1, E8s and E8
15_top_fences.rst                       Crossings routed inside their fences without
                                        timing, runs T26 to T28
16_reset_handshake.rst                  Reset handshake, memory derate, slice pin spans,
                                        ECO sizing round, runs S13 to E9, B11, B12
17_status_pointers.rst                  Published pointers held in reset, hold before setup
                                        on global routes, runs B13, S15 to E10, M10
18_unskew_select.rst                    Compress rows after transposed strips, runs B14
                                        to M13
19_eco_current_rtl.rst                  Both revisions of the current RTL built again,
                                        the top's ECO kept out of slice 5's upper right
                                        corner, views, runs S16 to E11
======================================= ==============================================
