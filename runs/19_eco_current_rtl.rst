.. ------------------------------------------------------------------
.. 19_eco_current_rtl.rst  Both levels built again, ECO top of the current RTL, S16 to E11
.. ------------------------------------------------------------------

===================================================================
Runs S16 to E11: both revisions of the current RTL, and the views
===================================================================

1 Base revision built again (S16, T32)
======================================

Every layout was built afresh by ``make`` on this machine, with the
RTL of commit 155f0c9 and four threads. Synthesis and the slice's
stages ran on commit 9100964, the top's stages and the slice's ECO on
commit b32459f, whose only change is to the top's ECO rounds.

The slice came out as in S14 (37,496 cells in sign-off's count of the
synthesized netlist, 47.99% utilization). S16 is its whole sign-off
(eight jobs, ``--record``): SIGNOFF PASS, 28 checks, setup +38.6 ps
at SS, hold +11.9 ps at FF, 26 of 30 mutants, the figures of S14.

The top's global route gave T31's figures again (-48.0 ps, hold
+2.7 ps), but its fenced first route is cut after 600 s of wall time,
so the layout is a new one, T32:

.. code-block:: text

   T32  8_detail  routed clean; +14.1 ps, hold -4.6 ps on the router's extraction
   T32  8_repair  start +30.8 ps, hold -3.5 ps; 1,863 added, 230 resized, 16 moved;
                  1 violation after the first call, none after the second
   T32  8_setup   46 added, 44 resized, 7 moved; routed clean
   T32  8_route   start -122.9 ps; 12 added, 43 resized, 15 moved; routed clean; +14.2 ps

T32 is the whole sign-off of that layout (eight jobs, ``--record``,
6,034 s, beside the ECO stages and the slice's ECO sign-off):

.. code-block:: text

   SIGNOFF OPEN lovcen_sfc (not signed off): 27 passed; open: mutants, electrical
   PASS  slack        36 of 36 items passed (setup +20.0 ps at SS, hold +9.8 ps at SS, +10.2 ps at FF)
   PASS  drc          3 of 3 items passed (957 of 4,785 windows)
   PASS  ir           2 of 2 items passed (VDD 0.766 %, 5.36 mV)
   OPEN  electrical   fail slew/func/SS: 219 pins over; worst band2_buf2913/A 0.6451 ns (at most 0.16)
   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught

================================ ========================== ==========================
Figure                           T31                        T32
================================ ========================== ==========================
Setup at SS                      +39.0 ps                   +20.0 ps
Hold, SS and FF                  +4.7 ps, +10.0 ps          +9.8 ps, +10.2 ps
Data slew over 160 ps, SS        229 pins, worst 0.639 ns   219 pins, worst 0.645 ns,
                                                            median 210 ps
Crossing and band buffer inputs  216                        212 (151 and 61)
Port skew, clk, SS/TT/FF         32.3 / 27.8 / 42.3 ps      32.2 / 27.9 / 42.3 ps
Port skew, hclk, SS              24.2 ps                    20.5 ps
Clock slew at TT                 42.1 ps                    44.8 ps
IR drop                          0.77% (5.4 mV)             0.77% (5.4 mV)
Power, workload                  183.5 mW                   183.4 mW
Whole run                        4,278 s                    6,034 s
================================ ========================== ==========================

Of the seven other slews over 160 ps, six are at slew buffers that
the repair rounds added (five inputs and one output) and one is a
register input in ``u_link5``. The mutant survivors are the five of M11.

The project's own checks on T32 (``make -k own-checks``, three
threads) pass the scan shift and four-state simulations of both
levels, the slice's targets, and flat timing in both modes, where T31
missed FF hold at tile port 0's outputs by 4.3 ps:

.. code-block:: text

   pass flat_timing_SS_func_setup 13.9
   pass flat_timing_SS_func_hold 21.7
   pass flat_timing_FF_func_hold 2.6
   pass flat_timing_FF_shift_hold 2.6
   fail crossing_length 2.225 1.10    173 of 1623 crossing wires over the limit
   fail cluster_skew 170.6ps 100.0ps
   pass channel_tracks 69.1% 80.0%
   pass hold_buffers 4.80% <8.0%

2 Slice ECO (E11s)
==================

The slice's ECO was built against T32's arrivals. It changes 3.59% of
its base's instances (1,040 added, 882 resized, 4 moved), and its
whole sign-off (three jobs, ``--record``) gives SIGNOFF PASS, 29
checks, setup +12.5 ps at SS and hold +8.5 ps at FF with 10 ps of
uncertainty. Its ports meet setup at SS (+4.8 ps, ``u_slice2``) and
hold at FF (+1.7 ps, ``u_slice4``) at every placement's arrivals of
T32. Its utilization is 48.20% against 48%, as in E10s.

3 The top's ECO (E11a to E11)
=============================

Four attempts ran on T32's routed base; the first three were stopped.

E11a (commit b32459f). The ECO rounds at SS now change threshold
voltages first, which keeps a cell's outline and pins, so that such
cells keep their place and wires (``footprint_kept``,
``flow/eco.tcl``); in E10 the setup round's added and resized cells
had been put up to 14.7 um away in the hub's full top rows. The first
stage (``9_eco``) added 277 cells and resized 292, its incremental
global route left an overflow of 2,103, and its single detailed route
cycled for 31 minutes between 24 and 92 violations in one spot,
x 425 to 430 um, y 465 to 470 um, where it was stopped. Setup on
global routes had fallen from +19.9 to -51.0 ps.

E11b (commit dc6d538). The route ran in calls cut after 900 s, the
nets without wires first, and between calls the nets
of the markers lost their wires. The three calls left 14,659, 4,230
and 4,736 violations, and the setup round was stopped.

E11c (commits 4a4e5a3 and 5634a8f). The calls routed plainly, cut by
wall time through the tool layer. The first call reached 24 violations
in the same spot and ended with 47; routing the 40 nets that they
named afresh raised them to 860, and routing the 512 nets of those
markers afresh to 1,833 (-74.7 ps on the router's extraction). It was
stopped.

The spot lies in the hub's bottom rows at slice 5's upper right
corner, where slice 2's crossings leave their corridor into the hub;
E10's route violations lay in the same rows. Of the cells that the ECO
changed there, most were the base's repair inverters and buffers
resized down (``INVx13`` to ``INVx3``, ``BUFx12f`` to ``BUFx2``) and
new slew buffers, at least 50 in a box of 15 by 10 um (a listing cut
at 50 lines).

E11 (commit 38a0d4e). No ECO round changes a cell or a net that
overlaps the box x 405 to 450 um, y 455 to 482 um, or legalizes a new
cell inside it (``hold_keepout`` and ``detailed_placement_outside``,
``flow/top/eco_route.tcl``). The box overlaps 3,853 cells; the stage
held 3,580 of them and 5,374 of their nets, which were not held
already. The first route call gets 1,200 s and one further call may
follow:

.. code-block:: text

   E11  9_eco     97 slew violations found (327 without the box); 61 added, 103 resized, 1 moved;
                  setup +19.9 ps on global routes, routed clean in 6 minutes;
                  -7.9 ps, hold -3.1 ps on the router's extraction
   E11  9_setup   start +19.2 ps at SS; 2 added, 3 resized, 1 of threshold voltage alone; routed clean
   E11  9_route   no change; routed clean; +19.2 ps
   E11  9_finish  no change; routed clean; +19.2 ps

The ECO check counts 167 changed instances (63 added, 104 resized,
1 moved), 0.14% of the base's 121,977. The last two rounds changed
nothing on this base; they stay in the flow, which does not know that
ahead of the run.

E11's whole sign-off (``--record``, eleven jobs, beside the ECO's own
checks and views and the test command):

.. code-block:: text

   SIGNOFF OPEN lovcen_sfc_eco (not signed off): 28 passed; open: mutants, electrical
   PASS  slack        36 of 36 items passed (setup +19.3 ps at SS; hold +5.8 ps at SS, +5.2 ps at FF,
                      10 ps of uncertainty)
   PASS  drc          3 of 3 items passed (957 of 4,785 windows, 5,357 s)
   PASS  routing      5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed (VDD 0.766 %, 5.36 mV)
   OPEN  electrical   fail slew/func/SS: 1760 pins over; worst band2_buf2913/A 0.6448 ns (at most 0.12)
   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught

Of the 1,760 pins over 120 ps at SS (median 146 ps; E9r on T29:
1,627), 1,582 are inputs of crossing, band and link buffers (1,074,
500 and 8), which the ECO may not touch. Of the other 178, 137 lie
within 10 um of the keep-out box and 171 in the hub between x 350 and
500 um, and 44 are inputs of slew buffers. The port skews (32.1, 28.0
and 42.4 ps for clk at SS, TT and FF, 20.7 ps for hclk), the clock
slew (44.8 ps) and the power (183.6 mW) are within 0.2 ps and 0.2 mW
of T32's.

The project's own checks on E11 and E11s (``make -k own-checks-eco``
in parts, three threads): the ECO check of both levels, the slice's
placements and the scan shift and four-state simulations of both
levels pass; flat timing misses FF hold at the compressed write
port's outputs, with 10 ps of uncertainty; the targets miss as in the
base, and the ECO slice its utilization:

.. code-block:: text

   pass eco_changes 3.59% 4.0%        slice: 1040 added, 882 resized, 4 moved of 53600
   pass eco_changes 0.14% 4.0%        top: 63 added, 104 resized, 1 moved of 121977
   pass slice_contexts_FF_hold 1.7 (u_slice4)
   pass slice_contexts_SS_setup 4.8 (u_slice2)
   pass flat_timing_SS_func_setup 14.2
   pass flat_timing_SS_func_hold 15.2
   fail flat_timing_FF_func_hold -2.3     cwr_data[210] and 29 more outputs, TNS -31.7 ps
   fail flat_timing_FF_shift_hold -2.3
   fail utilization 48.20% 48.0%      ECO slice
   fail crossing_length 2.225 1.10    173 of 1623, as T32
   fail cluster_skew 170.6ps 100.0ps  as T32
   pass channel_tracks 69.3% 80.0%

The flat timing miss lies at outputs whose budgets the flat design
refers to a slice register's clock pin (``u_slice6``, 509.7 ps at FF),
while the launching registers are clocked at 400 to 411 ps; T32 meets
the same paths with 5 ps of uncertainty (+2.6 ps).

4 Hand-off views
================

``make views`` built the files of both levels and both revisions from
the layouts and whole sign-off runs S16 and T32 (base, named on the
command line) and E11s and E11 (ECO, in ``build/signoff/``), with the
base's files named to make as old. Each timing view was written in a
session of its own. The ECO revision's slice arrivals lie within
0.1 ps of the base's, and the late arrivals at SS spread over 33.2 ps
(29.7 ps in T29's views).

5 Not run, and weaknesses
=========================

- The base's repair rounds (``8_repair`` to ``8_route``) ran on commit
  b32459f. Later commits changed ``flow/top/fix.tcl`` only in code
  that runs when a stage sets ``fix_keepout_boxes`` or
  ``fix_route_calls``, which the base's rounds do not, but the rounds'
  input sums changed, so ``make`` on the committed files runs them
  again, and the ECO after them. The ECO stages and checks here ran
  with those base files named to make as old (``-o``); the repeat was
  not run. After E11 one comment of ``flow/top/eco_route.tcl`` lost a
  router option's name, which changes its stages' input sums too.
- The ECO's route calls and the base's fenced first route are cut by
  wall time, so their result also depends on the machine's load.
- Inside the keep-out box the ECO repairs no slew, hold or setup. The
  box was drawn from this base's markers and E10's, for the top's
  current floorplan.
- The hold and transition ECO of the top now repairs 97 slew
  violations where 327 were found without the box; the slews left
  stand in the ECO revision's electrical figures.
- ``make signoff`` was not run as one command; its parts ran as the
  runs above. The test command passed in clean clones of commits
  38a0d4e (``.ci/run``, 1,743 s, beside E11's sign-off) and 76c44da
  (1,576 s).
