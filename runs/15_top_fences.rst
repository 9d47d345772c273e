.. ------------------------------------------------------------------
.. 15_top_fences.rst  Crossings routed inside their fences, runs T26 to T28
.. ------------------------------------------------------------------

======================================================================
Runs T26 to T28: crossings kept on their tracks, and the rounds after
======================================================================

1 Cause
=======

In T25, 361 of the 368 pins over the 160 ps data slew at SS are the far
ends of crossing wires (``runs/14_top_rounds.rst``, section 3). Their
slews were read again with the router's timer on T25's final database
and sign-off's SS parasitics of run T25p, for each of the 1,607
crossings with over 150 um of M7, and set against the M7 that runs
beside each of them over at least 20 um, one, two or three tracks
away (a script outside the project, on ``final.def``):

.. code-block:: text

   all crossings            1607  median 147 ps  over 160 ps: 346
   next track taken          153  median 268 ps  over 160 ps: 153
   second track taken        181  median 163 ps  over 160 ps: 122
   only the third taken     1131  median 146 ps  over 160 ps:  59
   none within three         142  median 125 ps  over 160 ps:  12

A crossing with no neighbour and no detour reads 107 ps; with its
neighbours at the floorplan's three tracks, 146 ps at the median. The
crossings over 160 ps with only the third track taken are those with
a detour at an end: 225 to 280 um of wire for 212 um straight. In
T25's ``8_detail.def`` only 441 of the 1,623 crossings run on the
track that the floorplan gave them; the others were moved onto other
open tracks, and the route without the fences then moved some beside
others (39 such crossings after the fenced call, 124 after the
unfenced one, section 3 of the earlier record).

The kit leaves no wider crossing wire: the deck's M7.W.3 forbids an M7
width of an even multiple of 32 nm, the LEF's width table allows 32,
160, 288 nm and up, and V6.M7.AUX.2 wants a V6 as wide as the M7 above
it. A 160 nm wire with its 72 nm spacing takes 304 nm, almost five
tracks, against the three that each crossing has.

2 Fenced route without timing (T26)
===================================

The router's ``-first_nets`` call, which routes the crossings first,
was run twice from T25's global route in a scratch copy of the first
part of ``8_detail.tcl``, once as committed (with timing) and once
with the router's option that routes the call without timing, which
its help says keeps first nets to their guides' layers and away from
their neighbours:

.. code-block:: text

   with timing     1,088 violations left when the call gave up (3 min 35 s), 95 tracks shared by two crossings
   without timing  0 violations (4 min 29 s, 4 threads), no track shared, 17 pairs on neighbouring tracks

T26 is ``8_detail`` with the call without timing and the unfenced
second call as before. The second call found no violation, but moved
crossings beside others (``_001798_`` from 96.400 to 93.776 um, next
to ``_001799_``). On T26's ``8_detail`` parasitics (the project's
extraction, as sign-off extracts): 154 crossing ends over 160 ps, 37
of them beside another crossing, and 120 crossing wires moved off the
slices' outer tracks into the channels beside the upper slices, where
no fence stood, packed on neighbouring tracks (up to 442 ps, the worst
slews of the run after three crossings of 350 to 440 um of wire).

3 Fences kept, and over the channels (T27, T28)
===============================================

T27 keeps the fences through both calls of ``8_detail`` and fences the
channels between slices 3 and 4 and between slices 4 and 5, and a
strip of a channel's width right of slice 5, with a spare track a
crossing's step apart. After ``8_detail`` only four crossings ran
beside another, and 112 crossing ends read over 160 ps. The strip
right of slice 5 held ten of the notch's M7 pins (shorts with the
fences, gone once they were removed) and the hub's wires to the upper
row: the repair rounds ended at -71.6 ps at SS on the hub's inputs of
slice 5's link, through one 50 fF wire with 152 ps of delay.

.. code-block:: text

   8_repair  start -12.99 ps (extracted) ... end -8.93 ps (global routes); 1,720 added, 399 resized
   8_setup   start -98.74 ps ... end -68.80 ps
   8_route   start -68.46 ps ... end -71.55 ps

T28 leaves the strip right of slice 5 unfenced. After ``8_detail``: no
violation, two pairs of crossings on neighbouring tracks, 126
crossing ends over 160 ps. ``8_repair`` routed clean after 16 minutes
(T25: 4). ``8_setup`` started at -65.8 ps; its setup repair reached
+15.3 ps, and its slew repair after it took the round to -67.1 ps
with 48 buffers on the hub's wires. With the slew repair first, as in
the ECO revision's rounds, the round ended at +15.3 ps on global
routes, but its detailed route left six shorts at slice 5's upper
right corner and link box after 21 minutes, and the extraction refused
the layout (RCX-0577). T28 was stopped there.

4 Decision
==========

None of T26 to T28 reached a routed top that times better than T25:
each cut the crossing ends over 160 ps at detailed route (346 in T25's
final layout; 154, 112 and 126), but T27's rounds missed setup by
71.6 ps and T28's did not close their route. This state keeps T25's
flow. The changes of T26 to T28 are kept on the branch
``crossing-fences`` (commits 9485636, 312ebdf and 9d2bc6f); the
crossings' own tracks with the fences kept, the strip beside slice 5
left open, and the slew repair ahead of setup are what a next round
would start from, with the route of ``8_setup`` given room at slice 5's
upper right corner.

5 Sign-off runs of this state (T25v to T25x, E8v to E8y, M8)
============================================================

With T25's flow kept, the layouts of T25 and E8 were judged again, in
a second work tree at commit 26ceccd with copies of their build
folders, and their hand-off views were built from the runs' parasitics.

- M8: the top's mutant check alone (``--only mutants``, four jobs):
  25 of 30 caught, the same five survivors as before; 18 of 20 in
  control logic.
- T25v and E8v: whole runs of both tops side by side (six and five
  jobs). E8v was killed by the kernel when the machine ran out of
  memory (48 GB) after its bench check; T25v was stopped by hand
  after its corners check, to give the machine to one run. Both had
  written their parasitics, which the views read.
- T25w: T25's whole run again, nine jobs (commit 26ceccd, work tree).
  It was killed by the kernel for memory in its DRC check, with 92 of
  the 957 windows done, while E8x ran beside it. Of the 20 checks that
  reported, the slack, electrical and mutant checks failed as listed
  in ``signoff/pending`` (setup -5.8 ps, 368 pins over 160 ps, 25 of
  30 mutants) and the others passed; the drop, exceptions, clocks,
  constrained, sdc and routing checks, which run T25 had passed on the
  same layout, had not run yet.
- E8x: the ECO revision's checks but DRC (``--only``, four jobs,
  ``--record``): 26 checks passed, among them frozen, equiv, rtl,
  slack (setup +8.2 ps at SS, hold +4.2 ps at FF with 10 ps of
  uncertainty), clocks, lvs, routing, gatesim, bench, coverage, power
  (180.8 mW) and ir; electrical (1,601 pins over 120 ps at SS) and
  mutants (25 of 30) failed as listed in ``signoff/pending``. Verdict
  SIGNOFF PARTIAL, with DRC not run.
- T25d: T25's DRC check alone (``--only drc``, eight jobs), started
  after T25w was killed, with a script that stops it, not E8x, if the
  machine's free memory falls under 2.5 GB. It passed: 3 of 3 items,
  on 957 of the die's 4,785 windows, in 6,996 s; 486,260 markers lie
  in the 15 rules that stock blocks break too, which the check does
  not judge.

Excerpts of the runs' own output (status lines only):

.. code-block:: text

   T25w
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  crossings    7 of 7 items passed, 211 s
   PASS  equiv        6 of 6 items passed, 296 s
   PASS  bench        16 of 16 items passed, 309 s
   PASS  placement    4 of 4 items passed, 397 s
   PASS  coverage     5 of 5 items passed, 434 s
   PASS  parasitics   3 of 3 items passed, 1353 s
   PASS  grid         7 of 7 items passed, 1353 s
   OPEN  electrical   7 of 13 items passed, 1356 s
   OPEN  slack        35 of 36 items passed, 1380 s
   PASS  corners      11 of 11 items passed, 1391 s
   PASS  rtl          6 of 6 items passed, 1429 s
   PASS  gatesim      24 of 24 items passed, 1494 s
   OPEN  mutants      1 of 2 items passed, 1686 s
   PASS  lvs          7 of 7 items passed, 2499 s
   PASS  macros       7 of 7 items passed, 2887 s
   PASS  power        4 of 4 items passed, 3193 s

   E8x
   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 102 s
   PASS  structure    7 of 7 items passed, 165 s
   PASS  design       14 of 14 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 466 s
   PASS  placement    4 of 4 items passed, 609 s
   PASS  frozen       6 of 6 items passed, 1088 s
   PASS  crossings    7 of 7 items passed, 1634 s
   PASS  grid         7 of 7 items passed, 1814 s
   PASS  bench        16 of 16 items passed, 2454 s
   PASS  power        4 of 4 items passed, 2457 s
   PASS  rtl          6 of 6 items passed, 2489 s
   PASS  macros       7 of 7 items passed, 2512 s
   PASS  parasitics   3 of 3 items passed, 2875 s
   OPEN  electrical   7 of 13 items passed, 2876 s
   PASS  slack        36 of 36 items passed, 2887 s
   PASS  corners      11 of 11 items passed, 2890 s
   PASS  coverage     5 of 5 items passed, 3011 s
   PASS  lvs          7 of 7 items passed, 3148 s
   PASS  gatesim      24 of 24 items passed, 3319 s
   PASS  ir           2 of 2 items passed, 3971 s
   PASS  exceptions   3 of 3 items passed, 5431 s
   PASS  clocks       16 of 16 items passed, 5432 s
   PASS  constrained  19 of 19 items passed, 5432 s
   PASS  sdc          23 of 23 items passed, 5437 s
   PASS  routing      5 of 5 items passed, 5590 s
   OPEN  mutants      1 of 2 items passed, 5648 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PARTIAL lovcen_sfc_eco (not signed off): 26 passed; open: mutants, electrical; not applicable: record; not run: antenna, drc, rebuilt, levels, faults


- E8d: the ECO revision's DRC check alone on E8's layout (``--only
  drc``, twelve jobs, nothing else running), commit 26ceccd. It
  passed: 3 of 3 items, on 957 of the die's 4,785 windows, in 4,224 s;
  489,953 markers lie in the 15 rules that stock blocks break too,
  which the check does not judge (T25d: 486,260).

.. code-block:: text

   E8d
   PASS  drc          3 of 3 items passed, 4224 s
   SIGNOFF PARTIAL lovcen_sfc_eco (not signed off): 1 passed; not run: lock, design, ...

With E8x and E8d every check of the ECO revision has run on E8's
layout: all pass but the electrical and mutant checks, which stand in
``signoff/pending``.

- T25x: T25's whole sign-off, alone on the machine (twelve jobs,
  ``--record``), in the second work tree moved to commit ec92655,
  whose flow, configurations and pending list are those of this state.
  It ran to its end in 8,175 s, DRC included, with at least 14 GB of
  the machine's memory free throughout: 26 checks passed, and the
  slack, electrical and mutant checks are open, as listed in
  ``signoff/pending`` (setup -5.8 ps at SS on one endpoint, 368 pins
  over 160 ps at SS, 25 of 30 mutants). Hold +9.5 ps at FF, port skew
  of clk 34.6 / 32.1 / 45.2 ps at SS / TT / FF, of hclk 79.6 ps at
  SS, clock slew 36.0 ps at TT, drop 0.668% (4.68 mV), power
  180.7 mW. Its figures are those of ``runs/signoff.csv`` for
  ``lovcen_sfc``.

.. code-block:: text

   T25x
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 78 s
   PASS  structure    7 of 7 items passed, 92 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 300 s
   PASS  crossings    7 of 7 items passed, 306 s
   PASS  bench        16 of 16 items passed, 308 s
   PASS  placement    4 of 4 items passed, 386 s
   PASS  coverage     5 of 5 items passed, 501 s
   PASS  gatesim      24 of 24 items passed, 1305 s
   PASS  rtl          6 of 6 items passed, 1360 s
   PASS  grid         7 of 7 items passed, 1393 s
   PASS  macros       7 of 7 items passed, 1450 s
   OPEN  mutants      1 of 2 items passed, 1582 s
   PASS  parasitics   3 of 3 items passed, 1624 s
   OPEN  electrical   7 of 13 items passed, 1627 s
   OPEN  slack        35 of 36 items passed, 1645 s
   PASS  corners      11 of 11 items passed, 1655 s
   PASS  power        4 of 4 items passed, 1759 s
   PASS  lvs          7 of 7 items passed, 2833 s
   PASS  ir           2 of 2 items passed, 4080 s
   PASS  routing      5 of 5 items passed, 5900 s
   PASS  exceptions   3 of 3 items passed, 6003 s
   PASS  clocks       16 of 16 items passed, 6006 s
   PASS  constrained  19 of 19 items passed, 6007 s
   PASS  sdc          23 of 23 items passed, 6018 s
   PASS  drc          3 of 3 items passed, 8175 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN lovcen_sfc (not signed off): 26 passed; open: mutants, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

- E8y: the ECO revision's whole sign-off (eleven jobs, ``--record``),
  started in the last minutes of a CI run and alone after it, in the second work
  tree at commit 3514bbb. It ran to its end in 8,963 s, DRC
  included: 28 checks passed; the electrical and mutant checks are
  open as listed in ``signoff/pending``. Its figures are those of
  ``runs/signoff.csv`` for ``lovcen_sfc_eco``.

.. code-block:: text

   E8y
   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 111 s
   PASS  structure    7 of 7 items passed, 183 s
   PASS  design       14 of 14 items passed, 198 s
   PASS  placement    4 of 4 items passed, 306 s
   PASS  bench        16 of 16 items passed, 338 s
   PASS  crossings    7 of 7 items passed, 355 s
   PASS  equiv        6 of 6 items passed, 385 s
   PASS  coverage     5 of 5 items passed, 522 s
   PASS  frozen       6 of 6 items passed, 1090 s
   PASS  grid         7 of 7 items passed, 1168 s
   PASS  parasitics   3 of 3 items passed, 1648 s
   OPEN  electrical   7 of 13 items passed, 1651 s
   PASS  slack        36 of 36 items passed, 1673 s
   PASS  macros       7 of 7 items passed, 1674 s
   PASS  corners      11 of 11 items passed, 1698 s
   PASS  gatesim      24 of 24 items passed, 1723 s
   PASS  rtl          6 of 6 items passed, 1789 s
   OPEN  mutants      1 of 2 items passed, 1836 s
   PASS  lvs          7 of 7 items passed, 2911 s
   PASS  power        4 of 4 items passed, 3298 s
   PASS  exceptions   3 of 3 items passed, 4777 s
   PASS  clocks       16 of 16 items passed, 4780 s
   PASS  constrained  19 of 19 items passed, 4781 s
   PASS  sdc          23 of 23 items passed, 4794 s
   PASS  ir           2 of 2 items passed, 5112 s
   PASS  routing      5 of 5 items passed, 6898 s
   PASS  drc          3 of 3 items passed, 8963 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN lovcen_sfc_eco (not signed off): 28 passed; open: mutants, electrical; not applicable: antenna, rebuilt, faults, record

The DRC check cuts the die into 957 windows of the deck and took about
55 s of one job a window on this machine (T25d: 6,996 s with eight
jobs; E8d: 4,224 s with twelve), so a whole run of the top takes some
two to three hours, most of it in DRC; two top runs side by side do
not fit in its memory.

6 Not done
==========

- No routed top of T26 to T28 was signed off, and none has a GDS.
- The crossings' detours at their ends (225 to 280 um of wire, section
  1) were not worked on.
