.. ------------------------------------------------------------------
.. 06_top_channel.rst  Slice pins, top channel, mesh and run T17
.. ------------------------------------------------------------------

===================================================
Runs T14 to T17: slice pins, top channel and mesh
===================================================

1 Where T13's markers lay
=========================

Run T13's detailed route left 56,917 router markers. Binned by place,
18,314 of them lay within 0.3 um of the slices' top edges, at the pins
of all eight slices, and most of the rest in a 80 x 20 um box at the
foot of the top channel between slice 5's link box and the hub.

The first group came from the slice's abstract. It closes every layer
that the slice uses over the box of all its shapes, and that box
reaches 23 nm past the top and bottom edges, where the VSS rails and
the ends of the M5 straps stand. Over the top edge the closed band
covered the outer end of every signal pin, so the router could reach a
pin only through the slice's M5 and M6 and left a short at each. In a
trial with one slice and 63 buffered pins, the router left 10 markers
with that abstract and none with the layers cut back to the outline.
The abstract now ends its closed layers at the outline and obstructs
the supply shapes outside it on their own.

The second group came with the repair buffers. In T15 the 80 x 20 um
box held 4,407 slew buffers, 1,630 timing buffers and 297 hold buffers
against 222 cells of the two slice links there. Repair at global route
had added 9,940 buffers to 9,613 nets, 3,718 of them flagged as nets
into or over the slices that need sharper edges. These are the
router's cures against switching neighbours, which the table-based
sign-off does not judge. With the cures off (the tool layer's hook),
the same repair added 2,760 buffers.

2 Changes
=========

The changes below went into the flow, each in its own commit.

- The slice abstract's closed layers end at the outline (above).
- The tool layer turns the cures against switching neighbours off for
  the top's clock tree, global route and route stages.
- A wire out of a lower slice gets a second BUFx12f at the top end of
  its crossing, in its link box, as a wire into the slice already had.
  In T13 the band buffer alone drove the crossing and the
  concentrators' entry registers, whose edges reached 0.67 ns at SS.
  The crossing buffers are BUFx12f in place of BUFx6f, since the band
  buffers' inputs saw up to 0.42 ns.
- The link boxes span the slice's pins (8 to 100 um from the column's
  edge) and 30 rows. With the 50 um boxes of T16, the crossing wires
  converged over the upper slice and left 8,559 shorts on M7 over
  slice 4.
- Global routing holds back capacity (M2 to M4 by half, M5 and M6 by
  0.4) in the 10 um above slice 5 between its link box and the hub.
- M8 and M9 form a dense mesh (below).

3 Runs
======

The runs below are the top's layout runs of this record. Timing is the
router's own on its extraction after routing, at SS for setup and FF
for hold.

===== ====================================== ========= ========= ============ ================
Run   Flow                                   Setup     Hold      GR overflow  Router markers
===== ====================================== ========= ========= ============ ================
T13   before this record                     -307 ps   -86 ps    51           56,917
T15   abstract cut back, dense mesh          -241.6    -52.0     4,910        45,089 (813 on
                                                                              the slice edges)
T16   T15, cures off, far buffers, 30-row    not       not       27,311       stopped at 3,229
      link boxes, held-back throat           reached   reached                in iteration 6
T17   T16 with link boxes over the pins      -109.0    -89.2     19,827       2,199 (1,709
                                                                              RightWayOnGridOnly)
===== ====================================== ========= ========= ============ ================

Every run leaves the same 1,709 RightWayOnGridOnly markers on the pins
of the top and notch edges; the sign-off's routing check of T13 listed
none of that rule. T17's other 490 markers lie mostly in the throat
over slice 5 (M2, M3 and M5) and on the top edge's M5 pins.

Setup at global route after repair was -436 ps in T15, -125 ps in T16
and -202 ps in T17, and hold -103, -12 and -200 ps. Hold repair at
global route stopped at its buffer limit in T15 and T17 (RSZ-0060).
Both of T17's worst setup and hold ends after routing are the NoC hold
registers behind noc0_rsp_data. The global route overflow of T16 and
T17 lies in the held-back throat, where the global router did not
spread the wires up the channel but overflowed; the detailed router
cleared it.

T14 was a second whole sign-off of T13's layout with longer time-outs,
to finish the routing, DRC and mutant checks that T13 had not reached.
It was stopped twice, the second time in its DRC check after 121 of
957 windows, once T15 to T17 had replaced that layout. Its mutant
check, which did finish, caught 25 of 30 (83%), as T13's run M3.

4 Power mesh
============

With one strap of each net under every bump row and column, each M7
strap over a slice ran up to 25 um to the next M8 strap of its net.
Sign-off's drop analysis of T13 carried up to 13.5 mA in single M8
segments next to the bumps, and read 7.2% on VDD. M8 and M9 now carry
1.8 um straps, VDD and VSS alternating, 6.25 um apart for each net,
with sparse V7 and V8 arrays (0.304 and 0.570 um cut pitch). The bumps
keep their 50 um pitch; each 16 um pad covers two whole M9 straps of
its net, which become the supply pins: 139 VDD and 125 VSS bumps with
278 and 250 pins.

5 Sign-off of T17
=================

T17 ran the whole sign-off of the top in both modes on commit b27443c,
in 54 minutes with 14 cores; its DRC check ran on all 957 sampled
windows. The verdict is SIGNOFF FAIL: 20 checks passed, gatesim,
routing and DRC failed, and mutants, IR, LVS, slack, clocks and
electrical stayed open. The table below sets its figures against T13's.

========================== ============================ ============================
Figure                     T13                          T17
========================== ============================ ============================
Setup at SS                -346 ps, 3,417 endpoints     -162 ps, 2,219 endpoints
Hold at FF                 -86 ps, 493 endpoints        -68 ps, 9 endpoints
Data slew over 160 ps      4,030 pins, worst 0.669 ns   1,846 pins, worst 0.465 ns
Port skew at SS            191 ps                       241 ps
Clock slew at TT           160 ps                       105 ps
LVS shorts                 1,085                        12
Routing check markers      not finished                 386
DRC rules broken           not finished                 9 rules, 149 markers
IR drop VDD, VSS           7.20%, 6.83%                 2.59%, 2.64%
Mutants, all               25 of 30 (T14)               25 of 30
Gate simulation            24 of 24                     23 of 24; 24 of 24 after
                                                        the drive delay (T17-G)
========================== ============================ ============================

::

   FAIL  gatesim   final/test=core_reset: fails from seed1, seed2, seed3, ones:
                   register 00000050 reads 00000001, expected 00000002
   FAIL  routing   3 of 32 items passed; 386 markers in violations.txt
   FAIL  drc       rule/M5.AUX.3: 88 of 'M5 may not bend' at (668.46, 540.98) ...
                   rule/M7.S.1: 16 at (477.87, 271.00) ...
   OPEN  ir        drop/VDD: 2.5934 % (at most 1.4), 18.2 mV at u_slice7
   OPEN  lvs       shorts: 12 shorts: VSS to scan_in[5] to scan_out[14] to tile0_data[104] ...
   OPEN  slack     setup/func/SS: -0.16191 ns, u_slice2/stat_done to u_link2.errors_out[14]
                   hold/func/FF: -0.067907 ns, noc0_rsp_data[476] to u_noc0.gen_hold[0].beat[476]
   OPEN  clocks    port_skew/func/SS/clk: 0.24138 ns; slew/func/TT: 104.86 ps
   OPEN  electrical slew/func/SS: 1846 pins over; worst band2_buf2427/A 0.4648 ns

Bench, coverage, equivalence with the synthesis netlist and with the
RTL, crossings, structure, constraints, exceptions, corners, grid,
macros, power and parasitics passed.

The remaining router markers and the DRC markers lie in three places:
the throat over slice 5 (x 370 to 395 um, y 483 to 487 um), the top
edge's M5 pins, which the place_pins step puts before the grid exists
so that some touch the M5 VSS straps (the LVS short of VSS with
scan_in[5], scan_out[14] and tile0_data[104]), and the notch's M7
pins. The worst data slews are the crossing wires over the upper
slices, now at both ends behind BUFx12f, which no buffer can split.

The gate simulation of T17's final netlist failed core_reset from all
four starts: after the long core reset the done count read 1 where 2
was expected, and the completion queue showed job 7 from before the
reset. The same run passed on the synthesis netlist, and the
equivalence and RTL checks prove T17's netlist equal to both register
by register. A probe that wrote all 20,987 top registers at every
falling clk edge of both runs found them equal up to cycle 313 and
apart from cycle 314 on, in the NoC 1 interface, whose registers
behind clock buffers had taken the NoC model's rsp_valid of the same
edge. The port models drive on the clock edge; in a run without delays
the sign-off's simulator let registers behind the tree see that value,
which a real input, and the RTL, give only at the next edge. In the
event-driven four-state simulator of the tools layer the two netlists
kept every register equal over cycles 1 to 7,300 of the same test.

The port models' outputs now reach the converter the bench's drive
delay (0.2 ns) after the edge, as the AHB driver's already did (commit
040db9c). On T17's netlist the sign-off's bench, coverage and gatesim
checks then passed (run T17-G): gatesim 24 of 24, the bench 16 of 16.
The bench's figures moved, since the RTL's clock gates raced the same
way: the workload took 2,834 cycles in place of 2,814 and its longest
scatter 69 cycles in place of 111, at 8,000 rows per 1,000 cycles.

6 Own checks on T17
===================

The scan shift simulation passed every chain of both final netlists,
and the four-state run found no control output unknown after reset
(21 outputs, 2,514 samples at the top). Flat timing with sign-off's
parasitics of S11 and T17 read these slacks:

=========== ============ ============
Corner      Setup (ps)   Hold (ps)
=========== ============ ============
SS, func    -162.1       -61.2
FF, func    +207.7       -85.9
SS, shift   +273.8       -61.2
FF, shift   +641.7       -85.9
=========== ============ ============

The hold misses are the 9 NoC hold registers; across the slice ports
hold holds by 15.0 ps and setup by 344.1 ps at FF. The router's own
extraction still refuses the top (RCX-0577, 113 faults at the edge
pins), so flat timing took sign-off's SPEF. The target check passed
the slice unchanged and at the top the channels (11.904 um), SLVT
share (12.9%), hold buffers (7.63% of the top's cell area, under 8%),
IR split, bump feeds (264 sites, all fed) and the top channel's track
use (66.0%); it could not measure the cluster skew (RCX-0577).

7 Not done
==========

The hold and transition ECO has not started. The edge and notch pins
are not yet placed clear of the grid and on the router's tracks. The
drop's remaining 2.6% has not been traced to a layer: the analysis
writes the voltage of cell pins only. A trial (T18) that kept the
top-edge pins two tracks clear of every M5 strap pair was stopped in
its detailed route with 13,619 markers, most of them M7 shorts of the
crossing wires over slice 5, and was not taken into the flow. The
crossing wires with the worst slews run about twice their straight
length in T17: 422 um from link 2's box (385.7, 474.9 um) to its band
buffer (386.9, 267.6 um), 208 um apart, on the M6 and M7 that the
crossing wires are held to.
