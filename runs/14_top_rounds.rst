.. ------------------------------------------------------------------
.. 14_top_rounds.rst  Third repair round of the top, ECO rounds, runs T25 and E8
.. ------------------------------------------------------------------

======================================================================
Runs T25, X1, E8s and E8: repair rounds on routed wires, coupling
======================================================================

1 Fresh build
=============

The build folder of the earlier runs was gone, so every layout of this
record was built again from the committed flow on this machine, with
four threads. The slice came out as before: its whole sign-off in both
modes (commit 93d1509, run S12c) gave SIGNOFF PASS with 29 checks, and
its record check found every figure within 2% of ``signoff.csv``
(setup +21.4 ps, hold +12.1 ps, 37,549 cells). Run S12c is that
sign-off. The top did not come
out as T24 did. Its second repair round, the one at SS alone, started
at -114.1 ps on ``u_link4.fill_data_n[39]`` (T24: -22.7 ps) and met
after resizing 19 cells, where T24 had added 229 buffers, so its
detailed route and its figures differ from T24's. The top's flow is
repeatable at a fixed thread count: the three repair rounds run a
second time in another folder from the same detailed route gave
byte-equal databases, DEF and netlists.

2 Third repair round of the top (T25)
=====================================

Cause. T24 missed setup by 11 ps on one path through buffers that its
last repair round, at SS alone, had added and timed on global routes.

Fix (commit 93d1509). The round at SS alone is now ``8_setup``, and a
third round, ``8_route``, repairs setup at SS alone on the routed
wires of ``8_setup`` as sign-off extracts them, again only adding
buffers and sizing cells up. In T25 the rounds read as below (the
start of each round is on the extracted routed wires of the round
before, the end on global routes).

.. code-block:: text

   8_setup  start -114.14 ps, 21 endpoints; 19 resized; 33 slew buffers; end -5.29 ps
   8_route  start  -18.08 ps,  5 endpoints; 10 resized;  6 slew buffers; end +0.19 ps

T25 is the whole sign-off of that layout in both modes (commit
bc0cbd9, ``-j 4 --record``). Its DRC check had run 91 of the top's 957
windows after two hours, at about 90 s a window on this machine (T24's
whole run, DRC included, took 84 minutes), and the run was stopped
there, so it wrote no report, renewed no record and never reported its
mutant check. Every other check had reported:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 2435 s
   PASS  gatesim      24 of 24 items passed, 4198 s
   PASS  ir           2 of 2 items passed, 4473 s
   PASS  clocks       16 of 16 items passed, 4816 s
   PASS  routing      5 of 5 items passed, 7067 s
   OPEN  electrical   7 of 13 items passed, 2120 s
           fail slew/func/SS: 368 pins over; worst band2_buf2941/A 0.4655 ns (at most 0.16)
   OPEN  slack        35 of 36 items passed, 2134 s
           fail setup/func/SS: -0.005833 ns (at least 0), u_noc0.hold_err[3]$_DFFE_PP_/QN to u_link4.fill_data_n[37]$_DFF_P_/D; 1 of 43515 endpoints miss

The other 18 checks that reported passed as well (lock, size, design,
structure, crossings, equiv, placement, coverage, rtl, parasitics,
power, grid, corners, bench, macros, exceptions, constrained, sdc).
From the run's own reports: hold +9.4 ps at FF, +17.3 ps at TT and
+26.2 ps at SS; drop 4.63 mV (0.66%).

========================== ============================ ============================
Figure                     T24                          T25
========================== ============================ ============================
Setup at SS                -11.1 ps, 1 endpoint         -5.8 ps, 1 endpoint
Hold at FF                 +6.9 ps                      +9.4 ps
Data slew over 160 ps, SS  212 pins, worst 0.467 ns     368 pins, worst 0.466 ns
Crossing ends among them   199                          361
IR drop                    0.66% (4.6 mV)               0.66% (4.6 mV)
Routing, LVS               clean                        clean
DRC                        clean, 957 windows           91 of 957 windows run,
                                                        stopped
Crossings over 1.1 x       167, worst 2.09              160, worst 2.09
Cluster skew               184.2 ps                     181.4 ps
Flat timing, SS setup      -11.9 ps                     -10.3 ps (inputs), -5.7 ps
                                                        on the path sign-off misses
Flat timing, FF hold       -6.6 ps                      -13.2 ps at output ports
========================== ============================ ============================

Of the project's own target checks on T25, channels (11.904 um), SLVT
(14.67%), hold buffers (3.71%), drop split, bump feeds and channel
tracks (66.9%) pass; the cluster skew and the crossing lengths fail as
above. Flat timing's misses are all at ports whose budgets refer to
registers inside the slices, apart from the one internal path that
sign-off also misses, within 0.1 ps of sign-off's figure.

3 Crossing wires and their coupling (T25, X1)
=============================================

T25 has 368 pins over the 160 ps data slew at SS, 361 of them at the
far ends of crossing wires (T24: 199). The crossings' DEF was read by a
script outside the project (``M7`` runs over 50 um, and any other M7
run over 20 um on the next track beside them), against sign-off's
slews at SS:

.. code-block:: text

   crossing ends over the limit: 361; with a long M7 neighbour on the next track: 166 (median 269 ps); without: 195 (median 168 ps)
   over 200 ps: with 166 without 28

Every crossing end over 200 ps but 28 lies on a wire that runs beside
another crossing on the next M7 track. In the SPEF that sign-off's
extractor writes, one such pair (``cross2_net2172`` and
``cross2_net2228``, 64 nm apart over 196 um) carries 23.4 fF of
coupling between the two wires, against 9.4 fF of ground capacitance
at each end of the 2.5 kOhm M7 segment. The crossings were placed on
tracks three apart by the floorplan, and fenced. The detailed route
routes them first inside the fences, for 600 s, and then takes the
fences away and routes everything until the route is clean. Counted
on the crossings named after their buffers (1,107 of the 1,623), 39
ran beside another one after the fenced route and 124 after the
unfenced one (T25's ``8_detail.def``).

X1 is the detailed route of T25's global route with the fences kept to
the end, in a scratch copy of ``8_detail.tcl``. It was stopped after
44 minutes, not converging: 1,172 markers, 1,171 of them M7 shorts
between three pairs of crossings of slices 1 and 2
(``cross1_net1404``/``cross1_net1412``, ``cross1_net1508``/
``cross1_net1514``, ``cross2_net2710``/``cross2_net2722``), about 390
markers a pair along the whole length of one track. Everything else had
routed. The crossing wires that stay off each other's tracks under the
fences are therefore within reach, but the three pairs need tracks of
their own before the fences can stay; that was not done.

The crossings without a neighbour still read 168 ps at the median among
those over the limit: with their tracks kept, about 195 crossing ends
would stay over 160 ps and most of the 1,623 over the ECO's 120 ps.

4 ECO revision of the top (E8a, E8)
===================================

Cause. E7 ended at the ECO stage, whose slew repair at 120 ps had
rebuffered the hub's long wires on global routes, and missed setup at
SS by 117 ps.

Fix (commits 9c1819e and the one of this record). The ECO stage now
writes ``9_eco``; ``9_setup`` repairs slews and then setup at SS alone
on its extracted routed wires, and ``9_route`` does the same once more
on ``9_setup``'s routed wires and writes the revision's final
database. The slew repair goes first, because with setup first (a
first try of ``9_setup``, stopped) the 120 ps slew repair after the
setup repair took the round from +15.5 ps to -69.8 ps.

.. code-block:: text

   9_eco    hold and slew repair: 213 added, 279 resized, 3 moved; after route -83.0 ps (router's extraction)
   9_setup  start -55.63 ps, 7 endpoints; 113 slew buffers and 128 resized, then 19 resized; end +15.17 ps (E8a)
   9_route  start -78.66 ps; 57 added, 79 resized, 15 moved; end +15.89 ps (E8)

E8a is the revision that ended at ``9_setup``. Flat timing on its
extracted wires read -78.7 ps at SS, on ``u_noc0.hold_err[2]`` to
``u_link3.fill_data_n[14]`` through ``load_slew78958``, a BUFx3 of
``9_setup``'s slew repair that drives 43.5 fF with a 182 ps edge.

The slice's ECO stage ran again against the clock arrivals of T25 (run
E8s): 69 cells added, 644 resized and 15 moved (1.36% of 52,519), and
its whole sign-off in both modes gave SIGNOFF PASS with 30 checks
(setup +24.1 ps at SS, hold +5.9 ps at FF with 10 ps of uncertainty).
In T25's eight placements its ports hold +4.7 ps at FF (``u_slice0``)
and keep +18.8 ps of setup at SS (``u_slice1``), by the project's
context check.

E8 is the top's revision after ``9_route`` (commit 30e8caf), built on
T25 and E8s. It changes 754 of the base's 119,441 instances (381
added, 371 resized, 17 moved, 0.63%), moves no slice, and the router
left no marker. Its sign-off was partial: the checks below ran
(``--only``, ``--record``, four jobs), and the drop and power checks
ran a second time once the slice's ECO sign-off had written its
report, which they read. DRC, routing, bench, coverage, mutants and
gate simulation did not run on E8.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 582 s
   PASS  equiv        6 of 6 items passed, 583 s
   PASS  lvs          7 of 7 items passed, 1316 s
   OPEN  electrical   7 of 13 items passed, 1481 s
           fail slew/func/SS: 1601 pins over; worst band2_buf2941/A 0.4697 ns (at most 0.12)
   PASS  slack        36 of 36 items passed, 1488 s
   PASS  clocks       16 of 16 items passed, 3879 s
   figures: ... setup_slack_ns=0.008247 hold_slack_ns=0.004168 timed_endpoints=92729 ...

Setup at SS and hold at SS and FF with 10 ps of uncertainty are met
(E7: -117.1 ps): setup +8.2 ps at SS, hold +4.2 ps at FF and
+21.2 ps at SS. The structure, placement, grid, parasitics, corners,
exceptions, constrained and sdc checks passed too. The drop and power
checks stopped at first on the slice's missing ECO report, which the
slice's sign-off, running beside them, had not yet written. In their
second run (``--only power,ir --record``) both passed: 180.8 mW, and
a drop of 0.68% (4.7 mV) on VSS and 0.67% on VDD against 1.4%. The revision's own checks: flat timing -10.0 ps at SS
at the inputs ``tile1_req_valid``, ``tile0_req_valid`` and
``noc0_rsp_data`` (every register-to-register path met), and hold
-1.9 ps at SS and -17.3 ps at FF at the output ports of the
concentrators and the write port; SLVT 14.90%, hold buffers 3.71%,
channel tracks 67.7%, cluster skew 180.9 ps and 165 crossings over
1.1 times straight.

5 Not done
==========

- The three pairs of crossings that share a track under the fences were
  not given tracks of their own, and no route with the fences kept to
  the end closed.
- T25's whole sign-off did not finish its DRC check (91 of 957 windows
  in two hours) and did not report its mutant check. Run T25p renewed
  its slack and slew figures (``--only slack,electrical,parasitics,
  corners,clocks --record``): setup -5.8 ps, hold +9.4 ps, 368 pins
  over 160 ps, clocks 16 of 16 passed, verdict SIGNOFF PARTIAL.
- E8's sign-off was partial, as listed above, and its hand-off views
  were not built; neither were the base top's views of T25, whose
  whole sign-off wrote no report.
- The flat hold misses at the output ports at FF were not worked on.
