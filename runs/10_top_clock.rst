.. ------------------------------------------------------------------
.. 10_top_clock.rst  Designed clock trunk at the top, runs C1 to C3
.. ------------------------------------------------------------------

==========================================
Runs C1 to C3: a designed clock at the top
==========================================

1 Cause
=======

Run T17 built the top's clock with one call of the tree builder on the
whole clk net. Its sign-off failed the clocks check at every corner:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.24138 ns (at most 0.05), u_cwr.cwr_strb[7]$_DFFE_PP_/CLK at 0.821, mean 0.5796
   fail slew/func/TT: 104.86 ps (at most 60), u_noc0.gen_hold[1].beat[328]$_DFF_P_/CLK
   fail hold/func/FF: -0.067907 ns (at least 0), noc0_rsp_data[476] to u_noc0.gen_hold[0].beat[476]$_DFF_P_/D

The tree builder's own report gave a latency of 306 to 749 ps over the
19,616 sinks of clk. The registers of the compressed write port were
the latest (cwr_strb up to 241 ps after the mean at SS). In the
placement that all these runs start from, the synthesized gate of
cwr_strb (clockgate$_43) stands about 120 um from its 16 registers.
The NoC hold registers of noc0 came 71 to 113 ps after the mean, so
the NoC response inputs, whose budget counts from the mean arrival,
missed hold at FF. Concentrator 3 and the scan link stages were up to
90 and 98 ps early.

2 The trunk
===========

The clk net is now split in the clock stage. A root buffer stands on
the clk port in the hub's first row, held FIRM on the row's sites
because the legalizer had moved it 40 um along that full row. From the
root the trunk runs west along the hub's first row to the channel
between slice 5 and the hub, up that channel to the top channel, and
east and west along the top channel between the link boxes and the
concentrator regions. A second leg turns down from the foot of the
channel into the band channel and runs west over the lower slices.
Trunk buffers are BUFx16f, at most 150 um apart, with one over every
slice clk pin. Every position comes from the database (slice outlines
and pins, the hub, link and concentrator regions and the clk port).

Every sink of clk hangs on the nearest trunk buffer through a tap
buffer of its own. Each slice has a tap. The other sinks are grouped by
unit (noc0, noc1, the compressed write port, each concentrator and
slice link, the rest of the hub) and by kind: registers without a gate,
gates of fewer than 64 registers and wider gates. The 188 clock gates
are first moved to the centre of their registers. The tree builder
then builds only the 40 taps' nets, the gated nets below them and the
hclk tree (245 nets in all), so that the trunk is not buffered again.

Pad buffers (BUFx4) in front of each gate and then in front of each tap
bring every group to the latest one. A slice counts with the middle of
its own insertion delay from its timing view, 215 ps at SS. Since pads
speed up more than wires at FF, the balance is struck on a blend of
the slow arrival (three quarters) and the fast arrival scaled to the
slow latency (one quarter). The trunk, taps and pads are dont_touch,
so that repair leaves them as placed.

3 Runs
======

The runs below started from run T17's global placement (its
5_gpl.odb). C1 and C2 ran on 3 threads and C3 on 2. C2 ran the
committed stage of eb1d916 and was judged by
``signoff run signoff/lovcen_sfc.toml --only clocks,slack -j 3``. C3
ran on a working copy with the leaf settings given below, and its
sign-off was stopped after the slack check, so its clock figures were
read from that run's timing reports in the same way as the table in
section 4. The stage as committed is that of C2.

===== ============================================== ======================================
Run   Flow                                           Outcome
===== ============================================== ======================================
C1    the trunk above, taps padded on the slow       detailed route stopped by hand: the
      arrival alone, gates where placement put       clock stage left the write port's
      them and not padded                            gated registers 144 ps late
                                                     (cwr_strb)
C2    C1 with the gates at the centre of their       routed; slack passes at every corner;
      registers, gates and taps padded on the        clocks fail (port skew up to 75 ps,
      blended arrival                                clock slew 114 ps at TT)
C3    C2 with leaf slews aimed at 35 ps and leaf     routed; clock slew 77 ps at TT and
                                                     hold buffers 3.97%, but port skew
                                                     147 ps (cwr) and SS setup -60 ps
                                                     on 11 endpoints
      clusters of 24 sinks within 40 um
===== ============================================== ======================================

4 Before and after
==================

The table below compares the sign-off of run T17 with runs C2 and C3.
Port skew is the widest distance of a port's registers from the mean
clock arrival of all 19,608 registers of clk, read per port from the
sign-off's timing reports (sink arrivals and the port registers that
its audit lists).

The table below compares the sign-off of run T17 with runs C2 and C3.
Port skew is the range of a port's registers about the mean clock
arrival of all 19,608 registers of clk, in ps, read from the sign-off's
timing reports (the sink arrivals, and the port registers that T17's
audit lists, which are the same 7,022 registers). For T17 and C2 the
worst of these equals the clocks check's own figure.

================== ============== ============== ============== ============== ============== ==============
Port registers     T17 SS         T17 FF         C2 SS          C2 FF          C3 SS          C3 FF
================== ============== ============== ============== ============== ============== ==============
noc0 hold          +71 to +113    +59 to +96     +22 to +61     -18 to +16     -10 to +56     -34 to +8
noc0 other         +37 to +121    +34 to +73     +30 to +75     -5 to +22      +10 to +46     -9 to +12
noc1 hold          -50 to +10     -49 to -10     -22 to +12     -8 to +14      -7 to +25      -2 to +20
noc1 other         -68 to +14     -58 to -17     -9 to +2       -12 to -3      -7 to +16      -10 to +8
cwr                +23 to +241    +29 to +154    -48 to +66     -75 to +4      -78 to +146    -79 to +31
tile0              -40 to -28     -13 to -6      -39 to -24     -1 to +10      -25 to -20     +6 to +10
tile1              -41 to -19     -16 to -4      +2 to +16      +8 to +15      -6 to +12      +7 to +18
tile2              -9 to +16      -6 to +6       -7 to +20      -2 to +8       +16 to +26     +5 to +13
tile3              -90 to -69     -74 to -61     -57 to -10     -24 to -1      -28 to -7      -8 to +1
scan (link stages) -98 to +23     -79 to +30     -54 to +35     -17 to +16     -32 to +29     -5 to +17
================== ============== ============== ============== ============== ============== ==============

The other figures are given below. Clock slew is the worst register
clock pin. Insertion delay is the mean clock arrival of the registers
of clk. Hold buffers are the cells named hold<N> against the standard
cells without fill, decap and taps, counted in the routed DEF as the
target check counts them.

=============================== ================ ================ ================
Figure                          T17              C2               C3
=============================== ================ ================ ================
Port skew, worst SS / TT / FF   241 / 187 / 154  75 / 66 / 75     147 / 74 / 79
Clock slew TT (limit 60 ps)     104.9            114.3            77.3
Clock pins over 60 ps at TT     2,766            1,744            495
Clock slew SS (limit 80 ps)     117.2            118.8            86.4
Setup WNS at SS                 -161.9           +12.2            -60.3 (11 ends)
Hold WNS at FF                  -67.9            +6.0             -3.3 (3 ends)
Worst hold from noc?_rsp at FF  -67.9            +9.1             +3.8
Hold buffers                    15,142, 7.63%    14,604, 6.40%    8,659, 3.97%
Insertion delay SS / TT / FF    580 / 465 / 404  750 / 557 / 444  742 / 551 / 440
Trunk, tap and pad cells        none             464, 56.8 um2    439, 54.3 um2
=============================== ================ ================ ================

The NoC response hold misses are gone at the clock: the NoC hold
registers now arrive with the mean, and hold repair met the rest.

5 Not met or not checked
========================

- The clocks check still fails in C2: port skew of 75 ps at SS
  (u_noc0.noc_req_addr[5] at 0.8246 ns against a mean of 0.7496 ns,
  673 of 7,022 port registers over), 66 ps at TT and 75 ps at FF
  (u_cwr.gen_lane[1].lane_data_n[43] early), and clock slew of
  114.3 ps at TT on the NoC hold registers (1,744 pins over 60 ps).
- The stage balances on placement estimates. By them C2's port
  registers came within 34 ps of the mean at SS and 46 ps at FF, and
  routing moved the gated trees of the hub by up to 45 ps. The hub is
  full, so the tree builder placed the buffers of its gated nets in the
  channels beside it. The leaf buffer of the worst pin stands 25 um
  from its 40 registers, and the first buffer behind that NoC hold
  gate drives leaf buffers spread over 130 um. Those long wires give
  both the slews and the late and early groups.
- C3 aimed the leaf trees at 35 ps with clusters of 24 sinks within
  40 um. Slews fell to 77 ps at TT and the hold buffers to 3.97%, but
  the write port's registers spread to 147 ps, and setup at SS failed
  by 60 ps on 11 dispatcher endpoints, so the committed stage keeps
  C2's settings.
- The insertion delay is about 750 ps at SS against 580 ps in T17,
  because every group waits for slice 3, whose clk pin lies some
  700 um of channel from the port.
- The cluster skew target (100 ps, slice insertion included) was not
  measured: the target check's extraction still refuses the top's
  shorts. Skew inside a slice is the slice's own and was not rerun.
- C3's sign-off was stopped after its slack check, so its clocks
  figures are read from its timing reports and were not judged by the
  clocks check. Routing, DRC, LVS and the other checks were not run on
  C2 or C3.

6 Runs C4 to C6: the clock misses of run T19
============================================

6.1 Cause
---------

Run T19 routed the top with the stage of C2. Its sign-off
(``signoff run signoff/lovcen_sfc.toml``, commit 329bdc8) failed the
clocks check by small margins and the slack check on the NoC hold
registers:

.. code-block:: text

   fail port_skew/func/SS/hclk: 0.12671 ns (at most 0.125), u_ahb_regs.done_entry[73]$_SDFF_PP0_/CLK at 0.3523, mean 0.479
   fail port_skew/func/SS/clk: 0.050811 ns (at most 0.05), u_noc0.noc_req_addr[10]$_DFFE_PP_/CLK at 0.8981, mean 0.8473
   fail port_skew/func/FF/clk: 0.062356 ns (at most 0.05), u_cwr.gen_lane[0].lane_data_n[72]$_DFF_P_/CLK at 0.4182, mean 0.4805
   fail slew/func/TT: 62.286 ps (at most 60), u_cwr.cwr_addr[20]$_DFFE_PP_/CLK; 8 of 20987 pins over
   fail hold/func/SS: -0.012185 ns (at least 0), noc0_rsp_data[409] to u_noc0.gen_hold[2].beat[409]$_DFF_P_/D

The sink arrivals of that sign-off, grouped by tap and gate and set
against the stage's own estimates of the same database, gave four
causes.

- hclk was left to one call of the tree builder. Its 181 registers
  without a gate arrived 125 ps before the mean at SS, and the four
  gated entries of the descriptor FIFO 36 ps after it.
- The hub is full, so the tree builder put the buffers of its leaf
  trees at or beyond the hub's edges (x = 438.8 and 571.5 um). The leaf
  buffers of the compressed write port's lanes stood 55 to 70 um from
  their registers, and the buffer that drove cwr_addr[14:25] stood in
  the channel west of the hub, at 67 to 74 ps of slew at SS.
- The pads were set on placement estimates. Against the mean, these put
  groups up to 61 ps from their routed arrivals (the write port's gated
  registers early, slice links 2 and 5 late). A global route of the
  same database came within 29 ps.
- The groups nearest the root carry the most pads, and pads speed up
  more than wires at FF. The NoC hold registers of noc0 came 23 to
  35 ps after the mean at SS and 5 to 17 ps before it at FF. Their
  input budget counts from the mean, so hold failed at SS.

6.2 Changes
-----------

The clock stage now splits hclk into taps by kind at the hclk port and
balances them with pads, like the taps of clk. After the tree builder,
every buffer that it added moves to the centre of its loads (repeaters
with one clock cell as their load excepted) and joins the region that
it then lies in. The pads are set on placement estimates as before and
then again on a global route of every net, kept up to date
incrementally, with the target at the latest that a unit can be made,
so that pads come off as well as on. The crossing buffers are held
FIRM while the stage legalizes and released at its end. The share of
the fast corner in the balance went from 0.25 to 0.40. Last, every
group of clk but the slices hangs on the trunk node furthest along the
trunk within 130 um of its anchor, in place of the nearest node: the
NoC groups moved from the spine's foot to its top, and the write
port's lanes from the root to the spine.

6.3 Runs
--------

All three runs started from T19's global placement (its 5_gpl.odb)
and ran on 4 threads.

===== ============================================ ==========================================
Run   Flow                                         Outcome
===== ============================================ ==========================================
C4    hclk taps, leaf buffers at their loads,      detailed route stopped by hand after the
      pads set again on global routes, fast        fourth pass with 17,943 markers, nearly
      share 0.25 (commit d7c03e9)                  all M7 shorts between two crossings on
                                                   one corridor track
C5    C4 with the fast share at 0.40 and the       routed with no marker; port skew of clk
      crossing buffers held in the stage           64.7 ps at SS, hold -6.3 ps at SS
      (commit ce02118)
C6    C5 with the groups on the node furthest      routed with no marker; clocks and slack
      along within 130 um (commit 6e16aab)         below
===== ============================================ ==========================================

Commit 34af612 drops from C5's stage a gate sizing step that had
changed no cell, and a rerun of that stage gave the same balance
targets and tap arrivals. C5 and C6 were judged by
``signoff run signoff/lovcen_sfc.toml --only clocks,slack -j 4``
(``--out build/signoff_clock`` and ``build/signoff_clock_c6``) and by
``scripts/check_targets.tcl`` at the top level on each routed
database, run outside make on one thread.

6.4 Before and after
--------------------

The table below compares the sign-off of T19 with those of C5 and C6,
in ps. Port skew is the clocks check's figure, the widest distance of
a port register from the mean arrival of its clock. Cluster skew and
hold buffers are the target check's figures.

=============================== ==================== ==================== ====================
Figure                          T19                  C5                   C6
=============================== ==================== ==================== ====================
Port skew clk SS / TT / FF      50.8 / 57.3 / 62.4   64.7 / 29.9 / 40.4   38.6 / 31.5 / 33.3
Port skew hclk SS / TT / FF     126.7 / 89.6 / 69.2  22.1 / 9.6 / 10.5    48.0 / 20.9 / 16.2
Clock slew TT (limit 60 ps)     62.3, 8 pins over    33.4, none over      44.9, none over
Setup WNS SS                    -24.0, 3 ends        -12.3, 1 end         +20.4
Hold WNS SS                     -12.2, 20 ends       -6.3, 7 ends         +3.8
Hold WNS TT / FF                +6.3 / +0.3          +9.7 / +8.6          +8.1 / +2.2
Cluster skew (limit 100 ps)     210.2                237.5                206.2
Hold buffers                    14,478, 6.47%        13,127, 5.80%        7,030, 3.37%
Pad cells                       1,144                886                  766
Mean clk arrival SS / TT / FF   847 / 616 / 481      818 / 595 / 464      789 / 576 / 452
Mean hclk arrival SS / TT / FF  479 / 362 / 292      582 / 424 / 332      538 / 391 / 306
Router markers                  0                    0                    0
=============================== ==================== ==================== ====================

The port registers of clk of the groups that bound the figure are
given below, in ps from the mean of each corner.

================== ============== ============== ============== ============== ============== ==============
Port registers     C5 SS          C5 TT          C5 FF          C6 SS          C6 TT          C6 FF
================== ============== ============== ============== ============== ============== ==============
noc0 hold          +30 to +65     +5 to +30      -9 to +12      +4 to +30      -10 to +10     -16 to 0
noc0 other         +29 to +52     +2 to +23      -11 to +9      +1 to +20      -3 to +9       -7 to +3
cwr lanes          +6 to +41      -26 to -3      -40 to -25     -2 to +26      -23 to -6      -33 to -22
concentrator 0     -48 to -25     -19 to -5      -4 to +6       -25 to -2      -4 to +10      +6 to +16
link 3             -44 to -37     -15 to -9      -1 to +5       -19 to -16     +1 to +4       +10 to +13
================== ============== ============== ============== ============== ============== ==============

6.5 Not met or not checked
--------------------------

- Cluster skew is 206.2 ps in C6 (u_slice2/clk late, a register of
  concentrator 1's queue early). The check takes the late arrival with
  5% derate against the early one with 5% derate, less the common
  path. With the root near the hub, groups at the far ends share only
  the first trunk buffers, so about 800 ps of each path is derated. Set
  by hand into the check's formula, T19's arrivals give about 108 ps
  for slice 3 against slice 0, whose pins lie within 13 ps of each
  other, because each slice also carries the 44 ps between its shortest
  and longest internal path. The 100 ps target needs a trunk with a
  later common point, which was not tried.
- The crossing length target (1.10) fails as in T19, at 1.491 with 263
  of 1,623 wires over (T19: 1.347, 256 over).
- The hold margins at SS and FF are small (3.8 and 2.2 ps), and C6
  took half the hold buffers of C5.
- C4's route was stopped, so it has no sign-off. Whether holding the
  crossing buffers or the other change of C5 let the router finish was
  not separated.
- Only the clocks and slack checks were run on C5 and C6. Electrical,
  DRC, LVS, IR, power and the rest of the sign-off, flat timing and
  the slice contexts were not run.
