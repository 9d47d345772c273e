.. ------------------------------------------------------------------
.. 12_top_crossing_tracks.rst  Spaced crossing tracks and fix after route
.. ------------------------------------------------------------------

=====================================================================
Runs T20a to T20h, T20 and T21: spaced crossings and a fix after route
=====================================================================

1 Cause
=======

Run T19 left 1,514 pins over the 160 ps data slew at SS, nearly all at
the far ends of the crossing wires, the worst 0.422 ns. Its crossings
were meant to lie on the track at their pin's x, but the routed
database showed otherwise. The buffers at both ends of 433 of the 1,623
crossings had been legalized 1 to 6 um off their tracks after global
placement, and the router had packed the long M7 runs onto neighbouring
tracks: 243 pairs of runs stood on adjacent tracks (0.064 um apart) and
882 two tracks apart. In sign-off's parasitics of T19 the worst net
(``cross1_net1266``) has 2.5 kOhm of M7 and 47 fF of coupling to its
two neighbours against 10 fF to ground, all of it on the far node of the
one long M7 segment:

::

   *D_NET *50478 0.0597406        (cross1_net1266, 59.7 fF in all)
   10 *50478:56 *50478:58 2512.71 (the M7 run, ohms)
   81 *50411:50 *50478:58 0.0236295
   78 *50399:42 *50478:58 0.0237251

The slew at the far end follows the wire's resistance times its
coupling, and the resistance of a minimum-width M7 run over a slice
cannot change. The coupling falls with the spacing: the kit's
extraction rules give 0.12 fF/um to a neighbour at minimum spacing,
0.051 fF/um one free track away and 0.037 fF/um two free tracks away.

2 Fix
=====

- Every crossing of a lower slice takes an M7 track of its own, three
  tracks (0.192 um) from the next, in the pins' order and as near the
  pins as that step allows (least squares, inside the slice's width).
  541 crossings take 104 um of the slice's 134 um.
- Each corridor keeps three slots for M7 strap pairs, so that over each
  upper slice VDD has straps at about 5, 44, 73, 102 and 130 um (T19:
  15, 25, 34, 111, 121 and 130 um).
- The band and link buffers stay fixed on their tracks after global
  placement. The buffer that a crossing drives has its narrow input pin
  under the track, and the driving buffer its wide output pin.
- Every M7 track over the upper slices that is clear of the straps and
  carries no crossing gets a fence of minimum width until detailed
  routing ends. Spare tracks, a crossing's step from every other open
  track, stay open. The crossings are routed first, the fenced route is
  cut after ten minutes and a second route without fences settles the
  rest.
- A new stage after detailed routing (``flow/top/8_route.tcl``; the
  detailed route is now ``8_detail``) repairs setup and hold with the
  routed wires' parasitics, legalizes the new cells with the others
  held, and routes the changed nets again.

The tries that led there are listed below. Counts of markers are the
router's own. Neighbour distances are those of long M7 runs (over
150 um) in the routed DEF.

===== ================================================ ===================================================
Run   Layout                                           Outcome
===== ================================================ ===================================================
T20a  spaced tracks, fences between the crossings of   routed, no marker; 1,000 runs at 0.192 um, 173 at
      a corridor, drawn with the grid                  0.064 um in the unfenced slots and edges; 282
                                                       crossing ends over 160 ps by the router's
                                                       extraction
T20c  fences on every free track, drawn with the grid  stopped: 2,343 M7 shorts; global routing counts a
                                                       fence's spacing on the open tracks beside it
T20d  fences for detailed routing only, global         stopped: 36,875 tracks of M7 overflow at global
      routing at a third of M7 over the upper slices   route, 257,591 markers
T20e  fences for detailed routing only                 stopped: crossings sharing tracks, 24,000 markers
T20f  fences drawn with the grid, spare open tracks    stopped: six pairs of crossings on one track each,
      a crossing's step from the others                2,340 markers
T20g  T20f with the crossings routed first, a second   stopped: one pair still on one track
      route without fences
T20h  T20g with the input pins under the tracks        routed, no marker; 1,412 of the crossings have
                                                       their neighbours 0.192 um away, 15 at 0.064 um
===== ================================================ ===================================================

3 Sign-off of T20
=================

T20 is the whole sign-off of T20h (commit d0d203e, four threads).
It ran the flow of that commit, whose detailed route takes the
router's nets-first and time-limit options through the tool layer with
the values that T20h gave them directly. The clock stage is still that
of T19. The table compares it with T19.

========================== ============================ ============================
Figure                     T19                          T20
========================== ============================ ============================
Data slew over 160 ps, SS  1,514 pins, worst 0.422 ns   310 pins, worst 0.750 ns
Crossing ends among them   about 1,500                  185
Setup at SS                -24.0 ps, 3 endpoints        -97.0 ps, 5 endpoints
Hold at SS                 -12.2 ps, 20 endpoints       -6.6 ps, 23 endpoints
Hold at FF                 met                          +2.7 ps
Port skew, clk, SS/TT/FF   50.8 / 57.3 / 62.4 ps        65.9 / 64.7 / 69.4 ps
Clock slew at TT           62.3 ps                      55.5 ps
IR drop                    1.00%                        0.80% (5.6 mV)
Routing, DRC, LVS          clean                        clean
Crossings over 1.1 x       256, worst 1.35              142, worst 2.09
Cluster skew               210.2 ps                     227.3 ps
Hold buffers               6.47%                        5.14%
SLVT share                 15.0%                        17.8%
========================== ============================ ============================

Of the 1,412 crossings whose neighbours stand 0.192 um away, 90 are
over 160 ps at SS (median 165 ps). Their nets carry 1 to 1.2 kOhm more
than the others in short jogs at the link boxes, where slice 2's box
beside the hub is the fullest. The worst pins are 34 crossings that
left their tracks altogether, such as ``_002216_`` of slice 2, which
the second, unfenced route took 48 um east into the channel beside the
hub and back along the top channel (0.750 ns at ``band2_buf2877/A``).
Setup at SS is worse than in T19 because the hub's registers are
clocked about 200 ps after slice 3's link, and the fix stage's slew
repair left a BUFx3 driving 46 fF on the worst path (``load_slew81361``).
The drop fell because the straps now stand in slots across each
corridor instead of only beside it.

4 Run T21
=========

T21 is T20's flow with the clock stage of run C6 (runs/10_top_clock.rst)
and 12 ps of hold margin in the fix after route, which the router's
extraction had read 10 ps kinder than sign-off in T20 (commit 11c0faf,
four threads). After the fix the router's extraction read setup +1.3 ps
and hold +12.1 ps, and the detailed route left no marker. The whole
sign-off in both modes is compared with T20 below.

========================== ============================ ============================
Figure                     T20                          T21
========================== ============================ ============================
Setup at SS                -97.0 ps, 5 endpoints        -66.3 ps, 5 endpoints
Hold at SS and FF          -6.6 ps at SS                met
Data slew over 160 ps, SS  310 pins, worst 0.750 ns     364 pins, worst 0.547 ns
Crossing buffers among     185                          257, median 179 ps
them
Port skew, clk, SS/TT/FF   65.9 / 64.7 / 69.4 ps        61.3 / 21.9 / 32.4 ps
Clock slew at TT           55.5 ps                      36.0 ps
IR drop                    0.80%                        0.72% (5.0 mV)
Routing, DRC, LVS          clean                        clean, DRC on 957 windows
Crossings over 1.1 x       142, worst 2.09              141, worst 2.17
Cluster skew               227.3 ps                     215.6 ps
Hold buffers               5.14%                        5.55%
SLVT share                 17.8%                        15.2%
Flat timing, SS setup      not run                      -103.4 ps
Flat timing, hold          not run                      met (+1.0 ps SS, +8.6 ps FF)
========================== ============================ ============================

The five setup misses run from the hub's NoC registers (``u_noc0``) to
slice 4's link registers across the top channel. The hub's registers
are clocked late so that the NoC ports meet their skew against the
mean arrival, and the links early, so these paths start about 200 ps
behind. The crossing ends over 160 ps are those whose nets carry extra
jogs at the link boxes or that left their tracks in the second route;
the worst other pins are repair buffers on the hub's long wires in the
top channel (``rebuffer67997/A``, 0.547 ns).

5 Not done
==========

The cause of the 141 lengthened crossings was traced for one of them
(the second, unfenced route); the others were not read one by one.
Setup on the hub-to-link paths was not taken through another fix round.
The top's ECO revision, the slice's placement contexts and the hand-off
views were not rebuilt from T21.
