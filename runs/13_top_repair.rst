.. ------------------------------------------------------------------
.. 13_top_repair.rst  Top repair on sign-off parasitics, runs T22 to T24
.. ------------------------------------------------------------------

====================================================================
Runs T22 to T24: repair on sign-off's parasitics and SLVT clock pads
====================================================================

1 Cause
=======

Run T21 missed setup at SS by 66 ps on five paths from the hub to slice
4's link, the port skew of clk at SS by 11 ps and the 160 ps data slew
on 364 pins. Its fix after route had read setup +1.3 ps and hold
+12.1 ps, so the fix had not seen what sign-off found. Two causes were
read from the reports.

- Parasitics. The fix timed the router's own extraction, which spreads
  a long wire's coupling over many nodes. Sign-off extracts the DEF
  with OpenROAD's extractor and the kit's via resistances, which gives
  a 212 um M7 crossing one segment of 2.5 kOhm with its 10.7 fF of
  coupling on the far node. On T21's DEF, OpenROAD's extraction wrote a
  file of exactly the size of sign-off's ``SS.spef``, node for node. The
  worst setup path of T21 ran through ``load_slew77174``, a BUFx3 that
  drives 49 fF with a 271 ps edge at sign-off, which the fix had left
  as it was.
- Clock pads. The balance pads were RVT buffers, which slow down by
  1.86 times from FF to SS at a light load, against 1.71 for the mean
  arrival, whose trunks and slice trees carry long wires (SLVT: 1.60,
  LVT: 1.70, from the kit's Liberty). The write port's lanes, behind 15
  pads, came 61 ps after the mean at SS and 32 ps before it at FF.

2 Fix
=====

- The detailed route writes its DEF, and OpenROAD's extractor reads it
  with the kit's via resistances (``scripts/extract.tcl``, run by
  ``EXTRACT`` of the tool include). The fix after route times those
  parasitics, and so do flat timing and the ECO stages.
- The crossing buffers and the 1,623 M7 wires between them are held out
  of repair (``hold_crossings``), because a buffer can only stand in
  the link box, where it does not shorten the wire.
- Pads are SLVT buffers (``BUFx4_ASAP7_75t_SL``).
- After T22 the fix runs in two rounds. ``8_repair`` repairs setup,
  hold and slews with both corners loaded. ``8_route`` repairs setup at
  SS alone on the first round's routed wires, without taking out a
  buffer or sizing a cell down. With both corners loaded, the clock-pin
  delay of a port budget takes a latency between the two corners' (the
  reference register of the write port's inputs at 795 ps against
  819 ps with SS alone), so the ports' setup read 24 ps too kind.

3 Runs
======

T22 is the flow of commit 6a02885 with one round of repair, timed by
a partial sign-off (slack, clocks and electrical). T23, a second round
with both corners loaded, read +1.8 ps on the paths that T22 missed
and was stopped before its sign-off. T24 is the flow of commit c1ab967
with the whole sign-off in both modes.

.. code-block:: text

   T22  fail setup/func/SS: -0.019224 ns (at least 0), cwr_ready to u_cwr.link_grant[3]$_DFF_P_/D; 8 of 43515 endpoints miss
   T22  pass port_skew/func/SS/clk 0.039136 ns (at most 0.05), u_cwr.cwr_strb[31]$_DFFE_PP_/CLK at 0.8016, mean 0.7624
   T22  fail slew/func/SS: 245 pins over; worst band2_buf2941/A 0.4673 ns (at most 0.16)
   T24  repair at SS alone: -22.716 ps, 19 endpoints, to +23.6 ps after 21 resized cells and 229 buffers

T24's whole sign-off in both modes (commit c1ab967, four threads for the
flow, ``--record``) is compared with T21 below.

========================== ============================ ============================
Figure                     T21                          T24
========================== ============================ ============================
Setup at SS                -66.3 ps, 5 endpoints        -11.1 ps, 1 endpoint
Hold at SS and FF          met                          met (+26.2 ps SS, +6.9 ps FF)
Data slew over 160 ps, SS  364 pins, worst 0.547 ns     212 pins, worst 0.467 ns
Crossing buffers among     257, median 179 ps           199, median 180 ps
them
Port skew, clk, SS/TT/FF   61.3 / 21.9 / 32.4 ps        38.6 / 28.7 / 42.4 ps
Port skew, hclk, SS        52.9 ps                      78.9 ps (limit 125 ps)
Clock slew at TT           36.0 ps                      35.9 ps
IR drop                    0.72% (5.0 mV)               0.66% (4.6 mV)
Routing, DRC, LVS          clean                        clean
Crossings over 1.1 x       141, worst 2.17              167, worst 2.09
Cluster skew               215.6 ps                     184.2 ps
Hold buffers               5.55%                        3.71%
SLVT share                 15.2%                        15.1%
Flat timing, SS setup      -103.4 ps                    -11.9 ps
Flat timing, hold          met                          -6.6 ps at FF, +2.1 ps at SS
========================== ============================ ============================

The verdict lines of T24's sign-off report are these:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 871 s
           fail slew/func/SS: 212 pins over; worst band2_buf2941/A 0.4673 ns (at most 0.16)
   OPEN  slack        35 of 36 items passed, 881 s
           fail setup/func/SS: -0.011135 ns (at least 0), u_noc1.hold_err[1]$_DFFE_PP_/QN to u_link5.fill_data_n[101]$_DFF_P_/D; 1 of 43515 endpoints miss
   OPEN  mutants      1 of 2 items passed, 1091 s
   PASS  lvs          7 of 7 items passed, 1346 s
   PASS  ir           2 of 2 items passed, 2174 s
   FAIL  clocks       16 of 17 items passed, 2500 s
           fail pending/*: nothing fails under the pending row lovcen_sfc:clocks: remove the row
   PASS  routing      5 of 5 items passed, 3309 s
   PASS  drc          3 of 3 items passed, 5024 s
   SIGNOFF FAIL lovcen_sfc (not signed off): 25 passed; failed: clocks; open: mutants, slack, electrical

The clocks check of T24 failed on one item alone: the pending list
still held a row for the port skew of clk, which the run then met, and
the row was taken out after the run. A run of the clocks check alone
on the same layout without the row (``--only clocks``, four jobs)
passed all 16 items. The remaining setup miss
(``u_noc1.hold_err[1]`` to ``u_link5.fill_data_n[101]``) lies on a
path whose buffers the last repair added on global routes. Flat timing
now reads the parasitics that sign-off reads, and agrees with it on
setup within 1 ps. Its hold miss at FF is at the write port's data
outputs, whose lanes are clocked about 40 ps before the mean at FF and
whose budget refers to a register inside slice 3. The single-slice
views that sign-off times do not show it.

4 ECO revision on T24
=====================

Run E6 is the slice's ECO stage on the base of run S12, against the
clock arrivals of T24 at the eight placements. It added 67 cells,
resized 646 and moved 18 (1.36% of 52,519 instances, by the project's
change check) and signs off as a whole (SIGNOFF PASS, 29 checks): setup
+23.7 ps at SS, hold +5.9 ps at FF with 10 ps of uncertainty, worst data
slew 107.8 ps. In the eight placements of T24 the slice's ports hold
+1.7 ps at FF (``u_slice0``) and +16.4 ps of setup at SS (``u_slice1``).

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 440 s
   PASS  slack        36 of 36 items passed, 441 s
   PASS  frozen       6 of 6 items passed, 168 s
   SIGNOFF PASS sfc_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Run E7 is the top's ECO stage on T24 with E6's slice views and the
parasitics of T24's DEF. It held the 1,623 crossing wires, added 233
cells, resized 288 and moved 6 of 119,661, and routed 855 nets again
with no marker left. The router's extraction then read setup -145.2 ps
at SS on the hub-to-link paths (``u_link3.fill_data_n[56]``) and hold
+1.8 ps with 10 ps of uncertainty.

A partial sign-off of E7 (slack, electrical, clocks, frozen, equiv,
LVS, parasitics, corners, placement and drop, six jobs) read the
figures below. DRC, routing, the bench, mutants and gate simulation
were not run on it.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 326 s
   OPEN  electrical   7 of 13 items passed, 651 s
           fail slew/func/SS: 1755 pins over; worst band2_buf2941/A 0.472 ns (at most 0.12)
   FAIL  slack        35 of 36 items passed, 654 s
           fail setup/func/SS: -0.11709 ns (at least 0), u_noc0.hold_err[2]$_DFFE_PP_/QN to u_link3.fill_data_n[56]$_DFF_P_/D; 5 of 43515 endpoints miss
   PASS  lvs          7 of 7 items passed, 746 s
   PASS  ir           2 of 2 items passed, 1714 s
   PASS  clocks       16 of 16 items passed, 2039 s

Hold met at every corner with 10 ps of uncertainty (+4.6 ps at FF),
the drop read 0.67% (4.7 mV) and the port skew of clk 37.5, 29.6 and
43.4 ps at SS, TT and FF. The project's checks on E7 gave 0.44% of the
base's instances changed (limit 4%), no memory moved, 3.7% hold buffers,
15.2% SLVT, a cluster skew of 183.2 ps, 172 crossings over 1.1 times
straight, and in flat timing -117.2 ps of setup at SS and -16.0 ps of
hold at FF at the write port's data outputs.

5 Not done
==========

- T24's remaining setup miss was not taken through a third repair
  round, and E7 was not taken through a round at SS alone on its own
  routed wires, which the base needed to reach -11 ps.
- E7 had no DRC, routing, bench, mutant or gate-level run, and the
  top's ECO views were not built.
- The flat hold miss at FF at the write port's outputs was found on
  T24 and not worked on.
- Wider M7 crossings were ruled out by reading the kit's width table
  (0.032, 0.160 um and up) and the 0.072 um spacing of a wide wire,
  which give four tracks a wire and 138 um for a slice's 541 crossings
  against its 134 um, not by a run.
- No release tag was set, because the top's ECO revision has had two
  attempts (E4 and E7) and a partial sign-off.
