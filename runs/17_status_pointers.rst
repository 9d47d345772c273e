.. ------------------------------------------------------------------
.. 17_status_pointers.rst  Published pointers held in reset, runs T30 to E10
.. ------------------------------------------------------------------

======================================================================
Runs B13 to E10: published pointers held in reset, top laid out again
======================================================================

1 STATUS bit 1 in a core reset (B13)
====================================

Cause. After power-on the four credit depths leave the descriptor queue
empty with both pointers at four. A core reset then set STATUS to
0x0000_000E for one hclk cycle, bit 1 (queue full) beside bits 2 and 3.
At clk edge 4 the core raised its reset status, and the same reset
cleared the core's synchronizer of the AHB side's status, so the core's
half of the queue cleared its read pointer as if the AHB side were in
reset. The published copy of that pointer followed at edge 5. Status
and pointer cross in separate two-flop synchronizers, so wherever no
hclk edge fell between clk edges 4 and 5 the AHB side took both at the
same edge and counted four entries against its write pointer. The
completion queue's write pointer moved at the same edge, and an AHB
reset gave its status a lead of only one hclk cycle over the pointers
that the AHB side publishes.

Fix (commit 155f0c9). Each reset handshake drives ``unacked``, high
from its side's reset until the acknowledge of its request. While it is
high the pointers that the side's halves publish keep their values, so
the other side takes the status before either pointer moves, at any
phase and ratio of the clocks. The cleared pointer is published at the
latest at the edge at which the status falls, and the other side reads
it only after it has taken that fall. No edge count of the interface
document changed, and the specification's reset section says how the
pointers are held.

Test. Run core_reset_status (commit 4301ce1) starts each case from
power-on with no job, takes ``rst_n`` low for 16 clk edges at 20 phases
of a 2.5 ns hclk and reads STATUS back to back until it is zero after
the resend. Bit 1 must stay clear until the AHB side has seen the core
leave reset. During the resend the four depths can fill the queue for a
cycle at 400 MHz, so those reads are only reported. The run follows
core_reset and core_reset_edge in one entry of the design files, since
sign-off takes at most twelve entries.

.. code-block:: text

   RTL 083ed09  core_reset_status  6 of 20 cases fail, phases 250 to 1,500 ps:
                                   STATUS read 5 gives 0000000e, queue full while empty
   RTL 155f0c9  core_reset_status  20 of 20 pass; STATUS 0, C, 8, (2), 0
   RTL 155f0c9  core_reset_status  also passes with +hclk_ps=3000, 4300 and 10000
   RTL 155f0c9  the other runs     pass in the simulator of the tool layer

The order at late resolution follows from the handshake, since a
pointer moves only after the other side's acknowledge, which that side
registers from the status that it has taken. A simulation cannot show a
synchronizer resolving late, so this case was argued and not run.

2 The top laid out again (T30, T31)
===================================

The top was synthesized again on commit 155f0c9 (42,185 cells in the
synthesis estimate, 53 more than T29) and laid out from the floorplan
with the slice of run S14 unchanged. Run T30, on the flow of T29, did
not reach GDS:

.. code-block:: text

   T30  7_grt     setup repair reached +17.2 ps, then "the repair is taken back (WNS 17.174, TNS 0.0,
                  area +3.3%): it cost hold slack"; the stage ended at -263.4 ps
   T30  8_detail  routed clean, -217.3 ps on the router's extraction
   T30  8_repair  start -164.6 ps at 452 ends (u_linkN.fill_data_n); 5,157 cells added, 6,731 resized;
                  the repair moved four registers of u_link1 by a site, whose clock net would have been
                  routed again, and the stage stopped
   T30  8_repair  with the frozen cells held FIRM: 45 violations after the first route, none after a
                  second call from its wires
   T30  8_setup   807 shorts left, extraction refused

Three changes of the flow came out of T30 and a first attempt of T31.
The repair rounds on the routed top hold the frozen cells (clock tree
drivers, registers and slices) FIRM, as the ECO stages already did,
now through one procedure of the ECO script. Where the detailed route
of a repair round stops with violations, up to two further calls go on
from its wires, each after the wires of the nets that the markers name
are destroyed (held crossings and clock nets keep theirs). And the
global route stage repairs hold ahead of setup, so that the setup
repair is not taken back. Both orders were tried on T30's clock tree
in a scratch copy of the stage:

.. code-block:: text

   7_grt, setup then hold (T30)        -263.4 ps, TNS -57,641 ps, hold +7.8 ps, 3,508 hold buffers
   7_grt, setup with -few_cells        -126.8 ps, TNS -2,607 ps, hold +9.7 ps, 8,928 hold buffers
   7_grt, hold then setup (T31)         -48.0 ps, TNS -571 ps,    hold +2.7 ps, 3,508 hold buffers

A first attempt of T31, with the first two changes alone, stopped in
``8_repair`` with 11 violations at the hub ends of slice 2's
crossings over three plain calls. T31, on commit 83b6020, then routed
every round clean:

.. code-block:: text

   T31  7_grt     hold repair 3,508 buffers, then setup repair; -48.0 ps, hold +2.7 ps on global routes
   T31  8_detail  routed clean; +13.4 ps, hold -4.6 ps on the router's extraction
   T31  8_repair  start +31.7 ps, hold -3.5 ps; 1,729 hold buffers; 1,861 added, 231 resized, 19 moved;
                  11 violations over the first call, none after the second with 16 nets routed afresh
   T31  8_setup   start -124.2 ps at one end, u_link4.fill_data_n[45]; 43 added, 52 resized; routed clean
   T31  8_route   start -119.9 ps; 215 added, 224 resized, 50 moved; 12 violations over the first
                  call, none after the second with 18 nets routed afresh

3 Sign-off of the base (T31, S15, M10)
======================================

T31 is the whole sign-off of the top in both modes on commit 83b6020,
with ten jobs (``--record``, 4,278 s), beside the ECO stages, the
slice's ECO sign-off and, in its last half hour, the project's own
checks and runs M10 and S15m:

.. code-block:: text

   SIGNOFF OPEN lovcen_sfc (not signed off): 27 passed; open: mutants, electrical
   PASS  slack        36 of 36 items passed (setup +39.0 ps at SS, hold +4.7 ps at SS, +10.0 ps at FF)
   PASS  drc          3 of 3 items passed (258 rules)
   PASS  ir           2 of 2 items passed (VDD 0.766 %, 5.36 mV)
   OPEN  electrical   fail slew/func/SS: 229 pins over; worst band2_buf2913/A 0.639 ns (at most 0.16)
   OPEN  mutants      fail all: 80 %, 24 of 30 caught

================================ ========================== ==========================
Figure                           T29                        T31
================================ ========================== ==========================
Setup at SS                      +16.1 ps                   +39.0 ps
Hold, worst corner               +11.6 ps at FF             +4.7 ps at SS, +10.0 ps at FF
Data slew over 160 ps, SS        170 pins, worst 0.381 ns   229 pins, worst 0.639 ns
Crossing and band buffer inputs  128                        216
Port skew, clk, SS/TT/FF         32.1 / 23.5 / 26.3 ps      32.3 / 27.8 / 42.3 ps
Port skew, hclk, SS              26.8 ps                    24.2 ps
Clock slew at TT                 35.0 ps                    42.1 ps
IR drop                          0.69% (4.8 mV)             0.77% (5.4 mV)
Power, workload                  184.1 mW                   183.5 mW
Synthesis cells                  42,132                     42,177
Whole run                        3,622 s                    4,278 s
================================ ========================== ==========================

The data slews over 160 ps are again almost all at crossing ends (73
of slice 2's crossings, 51 of slice 1's, 28 of slice 0's, 65 band
buffers), and they are worse than in T29 (worst 0.639 ns at
``band2_buf2913/A``). The crossing lengths tell why: 176 of 1,623
crossing wires run over 1.1 times their straight length, the worst
(``_002141_``) 471.2 um for 211.8 um between its pins, against 137 and
1.38 in T29. The fenced first route of ``8_detail`` was cut at 600 s
with 417 violations left, against a clean fenced route in T29, and the
unfenced second route settled them with detours. This was read off the
reports and not tried further.

The top's draw of mutants changed with the RTL. Of its 30, six
survived, the five of earlier draws and one in the new hold of the
completion queue's published read pointer (``sfc_async_fifo.sv`` line
119, bit 1 stuck at 1 in ``u_completion_fifo``). That fault misjudges
a full completion queue only at read pointer values 0, 1, 6 and 7, and
the bench filled that queue once. Run completion_fill (commit e9cf158)
fills it at every read pointer value and checks the held-job count,
the order and the count of completions. On a scratch copy of the FIFO
with the fault in the completion queue alone it fails at values 0, 7,
1 and 6:

.. code-block:: text

   ERROR cycle 1999: round 0, read pointer 0 modulo 8: STATUS 00000000 with the completion queue full, expected 0000_0101
   ERROR cycle 2007: round 0, read pointer 0 modulo 8: completion 1 shows job identifier 5, expected 1
   ERROR cycle 8287: round 3, read pointer 7 modulo 8: STATUS 00000401 with the completion queue full, expected 0000_0101

M10 renewed the top's bench, coverage and mutant checks on commit
e9cf158 (four jobs): 25 of 30 caught (83%), the five survivors of the
earlier draws, and 18 of 20 control mutants (90%). Coverage stayed at
99.9% of lines and 99.8% of branches.

The slice's layout did not change, but its sign-off takes the top's RTL
and the testbench. S15 is its whole sign-off on commit 4301ce1 (eight
jobs, 1,390 s): SIGNOFF PASS, 28 checks, with the figures of S14
(setup +38.6 ps, hold +11.9 ps, mutants 26 of 30). S15m renewed its
bench, coverage and mutant checks on the testbench with completion_fill:
26 of 30 mutants caught (87%), the same four survivors, and 19 of 20
control mutants (95%, S15: 18 of 20): the slice draw's control
mutant 110 no longer survives on the bench with completion_fill. E10sm renewed the same checks of
the ECO slice with the same result.

Of the project's own checks on T31 (``make -k own-checks``), the scan
shift and four-state simulations of both levels pass, the slice's
targets pass as in S14, and the top's targets pass but the crossing
lengths and the cluster skew. Flat timing now meets setup and SS hold
and misses FF hold at the output ports of tile port 0:

.. code-block:: text

   pass flat_timing_SS_func_setup 18.8
   pass flat_timing_SS_func_hold 21.7
   fail flat_timing_FF_func_hold -4.3         tile0_data[371] and 47 more, TNS -68.7 ps
   fail crossing_length 2.225 1.10            176 of 1623 crossing wires over the limit
   fail cluster_skew 170.7ps 100.0ps
   pass channel_tracks 68.9% 80.0%
   pass hold_buffers 4.80% <8.0%              10757 hold repair buffers at the top

4 ECO revision (E10s, E10)
==========================

The slice's ECO was built again against T31's arrivals, on commit
83b6020. It changes 3.59% of its base's instances (1,040 added, 883
resized, 4 moved) and its whole sign-off passes (E10s, three jobs,
29 checks, setup +12.5 ps at SS, hold +8.5 ps at FF with 10 ps of
uncertainty). Its output ports now meet setup in every placement,
which they missed by 10.6 ps in u_slice0 against T29's arrivals:

.. code-block:: text

   pass slice_contexts_SS_setup 4.8 (u_slice2)
   pass slice_contexts_FF_hold 1.7 (u_slice4)
   fail utilization 48.20% 48.0%

The top's ECO on T31 (E10) did not reach GDS. Its first stage routed
clean, but the first setup round on its routed wires did not:

.. code-block:: text

   9_eco    273 slew buffers, 10 hold buffers; routed clean; -47.4 ps, hold -2.1 ps on the router's extraction
   9_setup  +15.8 ps after repair; 143 added, 130 resized, 29 moved, 43 of them over up to 14.7 um
            "since no place was free nearer"; 424 nets routed again
   9_setup  route: 7,603 violations at the first iteration, 5,155 after six rounds; 9,341 and 10,489
            after two further calls with the marked nets routed afresh; extraction refused (2,567 faults)

The markers lie in the hub's top rows (x 350 to 500 um, y 450 to
500 um). The legalizer moved 43 cells over 12 rows there, against 7
in T31's ``8_setup``, and the incremental global route of the 424
touched nets left an overflow of 808 (T31's ``8_setup``: 112), which
it settled by moving parts of 159 other nets. A scratch copy of the
round with the frozen cells left PLACED moved 38 cells over 12 rows
and left an overflow of 760, and was stopped there, so holding them
FIRM is not the cause. A likely cause, not tested, is that the ECO's
cells fill the free sites that the round needed. No other change was
tried, so the ECO revision of
the current RTL is open, and its sign-off, own checks and flat timing
were not run. The ECO scripts are those that built E9 and E9r, whose
figures (commit 6000091, base T29) stand in the pending list for the
revision.

5 Not run, and weaknesses
=========================

- The top's ECO revision of the current RTL (row eco_top of the
  pending list). No ECO top sign-off ran in this state.
- A synchronizer that resolves late was not simulated; the order of
  status and pointer in that case rests on the handshake, as section 1
  says.
- The crossing detours of T31 were read off the reports. T31's fenced
  route was cut at 600 s of wall time beside T30's stages and a slice
  sign-off, so it also depends on the machine's load.
- The hand-off views (``make views``) were not built again for T31.
- The test command passed in a clean clone of commit 5ec259b
  (``.ci/run``, 1,327 s), and ``make bench-probe`` on commit 155f0c9.
  ``make signoff`` was not run as one command; its parts ran as the
  runs above.
