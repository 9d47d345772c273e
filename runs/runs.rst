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

===== ========== ==================== ========= ============ ======= ============= ===== ========== ======= ==========
Run   Level      Stage reached        WNS (ps)  TNS (ps)     Hold    Overflow      DRC   Area (um2) Cells   Commit
===== ========== ==================== ========= ============ ======= ============= ===== ========== ======= ==========
S1    sfc_slice  synthesis            +4 est.   n/a          n/a     n/a           n/a   10,340     37,608  before 9208114
S2    sfc_slice  global placement     -25.7     -36.5        n/a     1 track (GR)  n/a   11,876     45,865  before e95f334
T1    lovcen_sfc synthesis            -9 est.   n/a          n/a     n/a           n/a   11,225     60,425  before a909701
T2    lovcen_sfc global placement     -824.6    -124,200     n/a     10,235 (GR)   n/a   n/a        64,025  before e95f334
T3    lovcen_sfc synthesis            -8 est.   n/a          n/a     n/a           n/a   8,328      41,548  3d700ed
T4    lovcen_sfc global placement     -312      -12,000      n/a     not run       n/a   n/a        78,436  before 3d700ed
S3    sfc_slice  global placement     -5.4      -5.4         n/a     not run       n/a   11,892     37,190  a03d698
T5    lovcen_sfc global placement     -361.2    -4,264       n/a     not run       n/a   235,970    n/a     a03d698
===== ========== ==================== ========= ============ ======= ============= ===== ========== ======= ==========

Area is the cell area of the level, or at the top's placement the die's
placed area that the legalizer reports. T4 ran on a scratch copy of the
top's flow with the slice links held in place and a slice view that
holds every slice pin to its 350 ps budget.

The testbench and mutant runs are listed below.

===== ===================================== ========================= ==========
Run   Check                                 Result                    Commit
===== ===================================== ========================= ==========
B1    bench, twelve runs                    0 passed                  before 4c5587d
B2    bench, twelve runs                    11 passed, 7,344 rows     before a03d698
B3    bench, twelve runs                    12 passed, 7,240 rows     a03d698
M1    mutants, top draw                     22 of 30 all (73%),       9458813
                                            15 of 20 control (75%)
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
======================================= ==============================================
