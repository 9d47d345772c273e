.. ------------------------------------------------------------------
.. 09_eco.rst  Hold and transition ECO on S11 and T17
.. ------------------------------------------------------------------

=================================================
Runs E1 and E2: hold and transition ECO
=================================================

1 The ECO revision
==================

The ECO revision tightens the hold uncertainty from 5 to 10 ps and the
data transition limit from 160 to 120 ps, on the routed slice and the
routed top, with the netlist equal to the frozen one. Each level has
its own stage (``flow/slice/13_eco.tcl``, ``flow/top/9_eco.tcl``) that
reads the routed base database and sign-off's parasitics of the base
run, and writes ``build/sfc_slice_eco/`` or ``build/lovcen_sfc_eco/``.
The stage runs these steps:

- Clock nets, the cells that drive them, the registers and gates that
  they clock, the memories and the slices are held with dont_touch.
- Fill is removed, and an incremental global route is opened.
- Slew and load are repaired against 120 ps less a 5% margin.
- Hold is repaired to a 4 ps margin over the 10 ps uncertainty, while
  20 ps of setup slack at SS is kept for the routed wires.
- Each end that hold repair leaves gets a delay cell, where its setup
  slack at SS can pay for one. An output port keeps its own driver,
  and the cell goes in front of it.
- Slew is repaired once more, since delay cells are weak.
- Every unchanged cell is locked while new and resized cells are
  legalized, the wires of each net whose pins changed are destroyed,
  and the router routes them again.

The slice's port constraints are also joined by the same budgets moved
to the hardest clock arrival of the top's registers at any of the
eight placements (section 2), hold at FF and setup at SS.

2 Placement contexts
====================

The slice master serves eight placements, and each sees the top's
clock at its own time. ``scripts/slice_arrivals.tcl`` reads the routed
top of run T17 with sign-off's parasitics of T17, one corner a
session, and measures the clock arrival at each slice's clk pin and at
the top registers that launch into the slice (172 a slice) and capture
from it (1,017). Arrivals are taken midway between early and late. The
launch and capture times below are counted from the slice's clk pin,
at FF.

========= ======== ============ ============ ============= =============
Slice     clk (ps) First launch Last launch  First capture Last capture
========= ======== ============ ============ ============= =============
u_slice0  207.0    182.8        192.2        171.1         193.6
u_slice1  206.1    173.2        193.4        173.1         192.7
u_slice2  236.4    158.7        203.8        159.5         199.4
u_slice3  265.3    126.0        137.9        123.0         146.5
u_slice4  254.3    126.6        146.3        127.8         151.2
u_slice5  265.4    132.6        175.6        132.1         175.5
u_slice6  213.9    119.7        139.9        119.8         139.1
u_slice7  231.2    93.7         102.0        93.4          115.1
========= ======== ============ ============ ============= =============

The slice's own registers are clocked about 139 ps after its clk pin at
FF, so the top launches into slice 7 about 45 ps early and captures
from slice 2 about 60 ps late. ``scripts/slice_contexts.tcl`` times the
slice alone in each placement, with every port budget of the
constraints moved by that placement's launch or capture time. The port
slack of the base S11 and of E1 is given below, hold at FF and setup at
SS, with the extracted wires of each.

========= ========== ========== ========== ========== ========== ========== ========== ==========
Context   S11 in     S11 out    E1 in      E1 out     S11 in     S11 out    E1 in      E1 out
          hold FF    hold FF    hold FF    hold FF    setup SS   setup SS   setup SS   setup SS
========= ========== ========== ========== ========== ========== ========== ========== ==========
own       2.0        28.4       10.3       44.4       100.7      88.9       91.1       70.5
u_slice0  46.3       -26.6      54.2       -10.3      63.1       109.3      55.0       89.3
u_slice1  36.7       -25.8      44.6       -9.4       42.8       106.9      34.7       87.0
u_slice2  22.3       -32.5      30.2       -16.2      45.7       106.0      37.6       86.1
u_slice3  -10.4      20.4       -2.5       36.8       105.5      65.7       97.4       45.8
u_slice4  -9.8       15.8       -2.0       32.1       90.0       62.9       81.9       43.0
u_slice5  -3.8       -8.6       4.1        7.7        59.2       86.2       51.2       66.3
u_slice6  -16.7      27.8       -8.8       44.2       94.7       62.9       86.6       43.0
u_slice7  -42.8      51.8       -34.9      68.2       245.6      41.0       125.8      21.1
========= ========== ========== ========== ========== ========== ========== ========== ==========

No slice master meets all eight placements of T17. The first launches
spread over 89 ps at FF, and a delay cell that gives an input 18 ps at
FF costs it 38 to 49 ps at SS, so the 45 ps that slice 7 needs at FF
would take more than the 35 to 38 ps of setup left at slices 1 and 2.
The outputs meet the same limit between slices 2 and 7. The spread
comes from the top's clock tree, whose link registers reach the
placements at times that differ by up to 89 ps. The ECO took what setup allowed: input hold
at slice 7 went from -42.8 to -34.9 ps and output hold at slice 2 from
-32.5 to -16.2 ps, and setup stays above 21 ps in every placement.

The context check holds the top's side of each port to the
specification's 0 ps budget. Flat timing of the E1 netlist in the T17
top, with the top's own transport, meets hold across every slice port
by 21.6 ps at FF (``u_link7.fill_data_n[99]`` into slice 7), so the
misses above lie within the budget and not in the silicon of T17.

3 Slice, run E1
===============

E1 ran ``flow/slice/13_eco.tcl`` on the routed slice of S11 with
sign-off's parasitics of S11 and the T17 arrivals, at commit 95e1a53
with three threads. Repair found 625 slew violations, resized 624
cells and added 3 buffers. Hold repair added 460 buffers and stopped
with ends left (RSZ-0064), and 161 delay cells followed:

::

   [INFO RSZ-0034] Found 625 slew violations.
   [INFO RSZ-0046] Found 562 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 460 hold buffers.
   hold padding round 0: 541 ends under 4 ps, 161 HB1xp67_ASAP7_75t_R added
   changes: 624 added, 624 resized, 0 moved, 2357 nets routed again

The 541 ends under the margin at that point include those of the
placement contexts, which section 2 explains. The router ended with no
violation.

The first whole sign-off of E1 (``-j 3``, 51 minutes, 7.6 GB) passed
every check but the record, which failed because
``runs/signoff.csv`` had no row for the new configuration:

::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sfc_slice_eco: run once with --record, and commit it
   SIGNOFF FAIL sfc_slice_eco (not signed off): 29 passed; failed: record

The second run, with ``--record`` on the same layout and commit 8888b8f
(whose configuration, constraints and layout inputs equal those of
95e1a53), took 40 minutes and wrote the rows:

::

   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sfc_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are compared with the base's (run S11) below. The base's hold is given
at its own 5 ps uncertainty and E1's at 10 ps. The base's count of
slew violations at 120 ps is the ECO repair's own, on S11's
parasitics, and the port hold across T17 comes from flat timing.

================================== =============== ===============
Figure                             S11 (base)      E1 (ECO)
================================== =============== ===============
Setup slack, SS (ps)               +50.5           +53.2
Hold slack, FF (ps)                +7.5            +7.1
Hold slack, SS (ps)                +18.4           +13.4
Worst data slew, SS (ps)           142.8           113.9
Slew violations at 120 ps, SS      625             0
Instances added / resized / moved  n/a             624 / 624 / 0
Share of the base's 52,061         n/a             2.40% (4%)
Nets routed again                  n/a             1,993
SLVT share of cells                3.82%           5.02% (35%)
Hold buffers, share of cell area   2.22%           2.72% (10%)
Utilization                        47.49%          47.63% (48%)
Slice port hold across T17, FF     +15.0 (5 ps)    +21.6 (10 ps)
================================== =============== ===============

Sign-off's frozen check found ports, pins, pin order, outline, clock
tree and logic unchanged, and both proofs (equiv against the base's
synthesis netlist, rtl against the RTL) passed. The project's own
checks of E1 passed: ``check-eco-slice`` (2.40%, the 19 memories in
place), ``check-targets-eco-slice``, and the scan shift and four-state
simulations of the ECO netlist. The bad inputs of the two new checks
failed as they must: a memory moved by 1 um with one cell in ten moved
by a site (``test-check-eco``, 11.71% changed and one memory moved),
and a placement that launches 100 ps before the slice's clk pin
(``test-slice-contexts``, hold -228.6 ps).

4 Top, run E2
=============

E2 ran ``flow/top/9_eco.tcl`` on the routed top of T17 with sign-off's
parasitics of T17 and E1's slice views, at commit 8ab45d9 with one
thread, to try the stage. T17 misses setup by 162 ps and does not
sign off, so E2 can't either.

================================== =============== ===============
Figure                             T17 (base)      E2 (ECO)
================================== =============== ===============
Setup slack, SS (ps)               -162.6          -184.4
Hold slack at 10 ps, worst (ps)    -90.9           +2.3
Pins over 120 ps, SS               5,044           5,122
Instances added / resized / moved  n/a             1,231 / 641 / 200
Share of the base's 118,813        n/a             1.73% (4%)
Hold buffers, share of cell area   n/a             7.69% (8%)
SLVT share of cells                n/a             13.30% (35%)
Router violations left             2,199           2,172
================================== =============== ===============

The figures come from the stage's own timing, the base with
T17's sign-off parasitics and E2 with the router's extraction. Hold
closed, and the change stayed within 4%. The transitions did not: the
worst pins (up to 658 ps) sit on the crossing wires over the upper
slices, whose buffers the floorplan stage holds with dont_touch, and
the ECO leaves them as they are. They belong to the top's rework, as
do the setup miss and the router's violations, which E2 takes over
from T17.

5 What failed or was not run
============================

- The placement check (``make slice-contexts``) fails on E1, with hold
  at FF of -34.9 ps at the inputs in slice 7's placement and -16.2 ps at
  the outputs in slice 2's. Setup at SS passes by 21.1 ps.
- The stage has no cure for DRT-1231 on untouched nets, which did not
  occur in E1 or E2.
- E2 was signed off only in part (``--only lock,frozen``, commit
  d7e7fed, 3 minutes), where ports, pins, pin order, outline, clock
  tree and logic passed (1,231 cells added, 641 resized, 200 moved,
  10,953 nets routed again). Its GDS was merged, and the own checks ran
  on it: ``check-eco-top`` passed (1.73%, the eight slices in place), the
  scan shift and four-state simulations passed, and
  ``check-targets-eco-top`` failed on the cluster skew, which it could
  not measure because the router's extraction refuses the top's 112
  shorts (RCX-0577). For the same reason ``flat-timing-eco`` stopped
  at the extraction of E2.
- Flat timing of E1 was run in the T17 top instead (section 2). It
  fails setup at SS by 162.1 ps and hold at FF by 90.4 ps on T17's own
  paths, not across the slice ports.
- The arrivals and both ECO stages were run from copies of the base
  databases, with make told to take them as built.

6 Run E3 on the slice of S12
============================

E3 is the slice's ECO on the base of run S12 (depth 24), with S12's
sign-off parasitics and the clock arrivals of the routed top T19, on
commit 62df9d4. The stage added 404 cells, resized 635 and moved 9, of
52,519 (2.0%, against 4%), and routed 1,924 nets again with no router
marker left. Its whole sign-off passed 28 checks, frozen, equiv, rtl,
DRC and LVS among them, and failed the transitions alone:

::

   FAIL  electrical  slew/func/SS: 4 pins over; worst hold12230/A 0.1406 ns (at most 0.12),
                     rebuffer7311/Y 0.1404 ns (at most 0.12)
   PASS  slack       36 of 36 items passed

The four pins are the drivers and inputs of two new hold buffers,
whose routed wires slewed 16% above the estimate that the stage's last
repair saw. A repair to 20% under the limit, in the first repair or in
the last alone, resized registers behind clock gates
(``u_front.u_value_bank.out_data``), whose nets the database does not
mark as clock nets; the stage refuses to route a clock net again and
stopped, so the margin went back to 5%. Registers held by the timer's
own register list in place of the clock nets' sinks changed nothing,
and the cause was not traced further.

The placements of E3 against T19's arrivals are given below, in ps.

========= ============ ============ ============= =============
Slice     In hold FF   Out hold FF  In setup SS   Out setup SS
========= ============ ============ ============= =============
u_slice3  -1.4         32.0         48.8          23.4
u_slice5  23.2         16.3         -10.9         36.8
========= ============ ============ ============= =============

The worst of the eight are shown: hold at FF misses by 1.4 ps in slice
3's placement, setup at SS by 10.9 ps in slice 5's. Against T17's
arrivals (E1) hold had missed by 34.9 ps. E3's whole run counted the
memories' placeholder power (115 mW a slice) because its configuration
did not yet read the memory views without it; run E3-R renewed its
bench, power and drop figures with them.

7 Run E4 on the top of T19
==========================

E4 ran the top's ECO stage on the routed top of T19 (commit 8bc8ef0,
six threads), with T19's sign-off parasitics and the ECO slice of E3.
It added 637 cells, resized 251 and moved 40, of 126,850 (0.73%),
padded 154 hold ends with delay cells and routed 1,575 nets again.
Hold at 10 ps of uncertainty came to -1.3 ps by the router's own
extraction, against -19.2 ps before, but setup fell to -133 ps and the
incremental route left 636 markers, most of them where the hub's wires
enter slice 2's link box (x 386 to 391 um, y 468 to 475 um), under the
new cells:

::

   Violations left: 102 Lef58EolKeepOut on M4, 70 Short on M6, 50 Lef58EolKeepOut on M2, ...
     43 at ( 388.85 470.95 ) - ( 390.02 472.28 ): more nets than tracks
   worst slack max -133.32
   worst slack min -1.29

The transitions at 120 ps were not met either: the crossing wires'
far ends, which the ECO may not touch, and the repair buffers that it
put on the hub's long wires read up to 471 ps (1,956 pins over 120 ps,
against 2,033 before). No sign-off was run on
E4. The top's ECO revision needs the base's setup and the crossings'
transitions closed first.

8 Run E5 on the slice of S12
============================

E5 ran the slice's ECO stage of commit 1d337cd on the base of S12,
with S12's sign-off parasitics and T19's arrivals as in E3, on four
threads. Its whole sign-off (``-j 4 --record``, 31 minutes) passed 28
checks, frozen, equiv, rtl, slack, DRC and LVS among them, and failed
one item alone, the pending row that E3 left for the transitions:

::

   FAIL  electrical   13 of 14 items passed, 351 s
           fail pending/*: nothing fails under the pending row sfc_slice_eco:electrical: remove the row
   PASS  slack        36 of 36 items passed, 354 s
   SIGNOFF FAIL sfc_slice_eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

Every slew item passed, with the worst data pin at 107.9 ps at SS
(``_52723_/A2``, behind the register ``u_front.u_index_bank.out_data[211]``).

The four pins of E3 were not at new hold buffers. The hold repair had
resized two wire drivers of the base, ``rebuffer7311`` and
``rebuffer7304`` (BUFx3, RVT), into HB1xp67 delay cells, to slow the
data into the dense bank of ``u_back.u_banks.g_bank[7]``. Each drives
35 um of wire to a hold buffer of the base at the bank's pins, and the
routed wire slewed 139 ps by the router's extraction, where the
repair's estimate had stayed under 114 ps. The stage now extracts the
routed wires, gives the driver of every net over 108 ps (10% under
the limit) the narrowest cell of the same function that brings the net
under it without taking hold through it below the 4 ps margin, and
routes the changed nets again, in up to three rounds. A register or
clock cell is never changed, and the stage stops where one drives a
net over 120 ps:

::

   routed slew: rebuffer7311 takes HB1xp67_ASAP7_75t_SL, 138.4 to 96.6 ps
   routed slew: rebuffer7304 takes HB1xp67_ASAP7_75t_SL, 137.2 to 95.7 ps
   routed slew: u_front.u_index_bank.out_data[211]$_DFFE_PP_ left at 114.6 ps, a register or clock cell
   round 1: 0 added, 66 resized, 49 moved, 132 nets routed again
   round 2: 0 added, 6 resized, 3 moved, 12 nets routed again
   round 3: no routed net to strengthen and no port path under the margins

Four register outputs of the value and index banks stay at 109 to 115
ps on the router's extraction, and 108 ps or less in sign-off. The
refusal was seen to stop the stage on a register and on a clock buffer
that a scratch copy of it resized on purpose.

The placement misses of E3 lay on the input registers of the NoC fill
and command ports (``fill_data_q``, ``cmd_data_q``) and on
``rd_addr[23]``. An input must meet hold at FF against slice 3's first
launch, 169.3 ps after the slice's clk pin, and setup at SS against
slice 5's last, 391.9 ps after it. In E3 ``fill_data[108]`` kept 4.4
ps of hold and missed setup by 9.3 ps, and an RVT delay cell takes 2
to 3 times as long at SS as at FF, so no delay cell fits both. A lower
threshold voltage costs far less at FF: the input buffer ``input8623``
as SLVT gains 30.9 ps of setup at SS for 7.2 ps of hold at FF. Each
port path under 3 ps of setup at SS or 2 ps of hold at FF, in the
hardest placement, is now fitted by changing the threshold voltage or
drive of its own cells, one cell or a pair at a time, so that the
lowest margin of every path through them rises. This ran on 128 paths
before the route (126 cells) and on the extracted wires after it (55
paths, then 3). E3's output setup at SS also missed, by 8.4 ps at
``rd_addr[23]`` in slice 2's placement, which the table in section 6
leaves out.

The port slack of the worst placement against T19's arrivals is given
below, in ps, from ``make slice-contexts`` on the router's extraction.

============================== ============ ============
Port slack                     E3           E5
============================== ============ ============
Input hold at FF, u_slice3     -1.4         +3.5
Output hold at FF, u_slice5    +16.3        +16.4
Input setup at SS, u_slice5    -10.9        +4.9
Output setup at SS, u_slice2   -8.4         +14.6
============================== ============ ============

E5's sign-off figures are compared with E3's below. Power is E3-R's.

================================== =============== ===============
Figure                             E3              E5
================================== =============== ===============
Setup slack, SS (ps)               +23.5           +27.7
Hold slack, FF (ps)                +8.1            +8.1
Hold slack, SS (ps)                +20.3           +20.3
Worst data slew, SS (ps)           140.6           107.9
Pins over 120 ps, SS               4               0
Instances added / resized / moved  404 / 635 / 9   404 / 823 / 142
Share of the base's 52,519         1.98%           2.34% (4%)
Nets routed again                  1,792           2,122
SLVT share of cells                2.85%           3.13% (35%)
Hold buffers, share of cell area   3.31%           3.35% (10%)
Utilization                        47.68%          47.70% (48%)
Power (mW)                         18.61           18.62
================================== =============== ===============

The project's own checks passed on E5: ``check-eco-slice`` (2.34%, the
19 memories in place), ``slice-contexts``, ``check-targets-eco-slice``
and the scan shift and four-state simulations of the ECO netlist, and
``test-check-eco`` and ``test-slice-contexts`` failed their bad inputs
as they must. The slice's ECO abstract and timing views were written
again. The stage and all checks ran from copies of the base and of
T19's arrivals, with make told to take them as built. The top's ECO
(E4) and flat timing were not run again on E5.
