.. ------------------------------------------------------------------
.. 16_reset_handshake.rst  Reset handshake, memory derate, runs S13 to T29
.. ------------------------------------------------------------------

======================================================================
Runs S13 to T29: reset handshake, memory derate, slice pin spans
======================================================================

1 Reset faults and the handshake (B12)
======================================

Cause. Each half of each crossing queue left reset on a count of its
own clock. After a core reset low at one clk edge, the hclk half of
the descriptor queue cleared the write pointer that it publishes only
once ``core_in_reset`` had passed its synchronizer, two or three hclk
edges later, while the clk half left reset after a fixed count of clk
edges. With hclk below about 385 MHz the clk half compared the old
write pointer with its cleared read pointer and the dispatcher took
entry 0 again, the last descriptor written before the reset. The AHB
reset had the same fault the other way round: the hclk half of the
completion queue left reset after one edge and took the old write
pointer as an arrival (IRQ_STATUS 1, DONE_JOB valid).

Fix (``sfc_reset_handshake``, commit 5e2be32). Each reset runs a
four-phase handshake. The side in reset holds its halves of both
queues empty and keeps its request up until the other side, having
cleared its own halves and the pointers that it publishes,
acknowledges; a request rises only once the acknowledge of the one
before has fallen. The AHB side refuses doorbells and defers depth
writes (STATUS bit 3) while it holds its halves.

Tests. Two bench runs were written from the fault reports and the
interface document: core_reset_edge (rst_n low at one clk edge after a
finished job, hclk at 2.8, 2.9 and 3.0 ns, 12 phases each) and
ahb_reset_edge (hresetn low at one hclk edge at 400 MHz, 25 phases).
``make bench-probe`` runs core_reset_edge with a probe that counts the
descriptor queue's takes.

.. code-block:: text

   old RTL  core_reset_edge  9 of 36 cases fail: 28 to 34 row-pointer reads from 35 cycles after the reset, 32 stale beats on port 0
   old RTL  core_reset_edge  +hclk_ps=4300: 18 of 18 fail, 17 with 12 takes from the descriptor queue
   old RTL  ahb_reset_edge   13 of 25 phases fail: DONE_JOB 0x80000001, IRQ_STATUS 1, irq high
   new RTL  both runs        pass in the simulator and in sign-off's bench, also at hclk 4.3 ns
   old RTL  make bench-probe FAIL (stale beats on tile port 0)
   new RTL  make bench-probe PASS, 4 takes in every case

The STATUS transient of the AHB fault (bit 0 with 15 jobs in flight)
was not seen by the bench, whose reads land on every other hclk cycle.
The run core_reset failed in the simulator of the tool layer on the
old and new RTL alike: its branch for a doorbell that meets the end
of the depth resend waited for DONE_COUNT with the completion monitor
paused. The branch now takes and checks the job's completion itself.

2 Memory derate (S13, S14)
==========================

The memories have a typical view only and were derated by 10% each
way. The kit's own cells spread much further between the corners, so
``scripts/memory_derate.py`` now takes the largest SS / TT and the
smallest FF / TT ratio over every entry of the delay tables of
DFFHQNx1 and BUFx2 in the RVT libraries:

.. code-block:: text

   SS / TT: 1.242 to 1.600 over 196 entries    late derate 1.60
   FF / TT: 0.670 to 0.770 over 196 entries    early derate 0.66
   setup and hold times of the memories        1.60 both ways

The slice was synthesized and laid out again with it. Both whole
sign-offs in both modes gave SIGNOFF PASS with 28 checks.

====== ================================ ============ ============ ==============
Run    Slice                            Setup at SS  Hold at FF   Synthesis
====== ================================ ============ ============ ==============
S12c   10% derate                       +21.4 ps     +12.1 ps     37,549 cells
S13    kit derate, pins by the placer   +33.8 ps     +11.4 ps     37,496 cells
S14    kit derate, pins in their spans  +38.6 ps     +11.9 ps     37,496 cells
====== ================================ ============ ============ ==============

Every figure still rests on the memories' typical view, scaled, so
the slice's timing is an estimate.

3 Slice pins and the top's route (T29a, T29)
============================================

The slice's pins were placed by the pin placer from the netlist
alone. The new synthesis reordered the whole edge: out_data moved from
42 to 73 um to 71 to 101 um, and fill_data from 73 to 91 um to 30 to
64 um. The top built on it (T29a) packed 5,154 cells into slice 2's
link box, against 3,697 on the old order, and its routes did not
close:

.. code-block:: text

   T29a  GRT-9012  15% of the die over 100%, up to 207% near (188.1, 462.8) um, 6 gcell edges short
   T29a  8_detail  361 violations left after 9 rounds, 291 of them in slice 2's link box
   T29a  8_repair  1,145 hold buffers; 2,617 violations left; extraction refused (606 shorts)

The commit before these changes, built again on this machine as a
control (T25r), reached the end of ``8_detail`` with no violation, so
the route failed on the slice's new pin order, not on the machine.
The slice's pins now take designed spans of its top edge (commit
782da2d), which keep the old order of the groups. With them the top
reached global route at 14.4% of the die over 100% (T25r: 14.3%) and
routed without a violation.

4 Repair rounds at SS (T29)
===========================

Both rounds at SS alone repaired setup and then slews. In the first
build of T29 each setup repair reached +15.2 ps and the slew repair
after it took the rounds to -49.8 ps (``8_setup``) and -72.6 ps
(``8_route``); sign-off's slack check then read -54.2 ps on
``u_noc0.hold_err[3]`` into ``u_link4.fill_data_n[30]``. With slews
repaired first (commit 2ed8760):

.. code-block:: text

   8_setup  start -51.9 ps, 10 endpoints; 48 resized, 33 slew buffers; 35 resized for setup; end +15.4 ps
   8_route  start -119.3 ps on 8_setup's routed wires; end +16.8 ps on the router's extraction
   T29b     sign-off slack check: setup +16.05 ps at SS, hold +11.6 ps at FF; 170 pins over 160 ps at SS

5 Transposed rates (B11)
========================

The workload run took ``+transposed``, ``+blocked``, ``+density`` and
``+depth`` (commit fa56715), and was run with ``+bands=40
+latency_min=70 +latency_max=70 +depth=64`` at three seeds in the
simulator of the tool layer, the window depth set by a scratch copy of
the three slice files for 32 and 48. Untransposed, every case gave
8,000 rows per 1,000 cycles.

.. code-block:: text

   transposed, compressed rows 20%, depth 24   4,486.6  4,493.3  4,498.1
   transposed, compressed rows 20%, depth 32   4,829.3  4,842.2  4,837.4
   transposed, compressed rows 20%, depth 48   4,913.0  4,917.3  4,915.6
   transposed, every row empty, depth 24       4,916.8  4,916.8  4,916.8
   transposed, blocked-sparse 20%, depth 24    5,375.4  5,361.3  5,348.1

6 Whole sign-off of the top (T29)
=================================

T29 is the whole sign-off of the top in both modes on commit 2ed8760,
run alone with twelve jobs (``--record``, 3,622 s):

.. code-block:: text

   SIGNOFF OPEN lovcen_sfc (not signed off): 27 passed; open: mutants, electrical
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed (957 windows)
   OPEN  electrical   fail slew/func/SS: 170 pins over; worst cross0_buf1034/A 0.3805 ns (at most 0.16)
   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught

========================== ============================ ============================
Figure                     T25x                         T29
========================== ============================ ============================
Setup at SS                -5.8 ps, 1 endpoint          +16.1 ps
Hold at FF                 +9.5 ps                      +11.6 ps
Data slew over 160 ps, SS  368 pins, worst 0.466 ns     170 pins, worst 0.381 ns
Crossing ends among them   361                          128
Port skew, clk, SS/TT/FF   34.6 / 32.1 / 45.2 ps        32.1 / 23.5 / 26.3 ps
Port skew, hclk, SS        79.6 ps                      26.8 ps
Clock slew at TT           36.0 ps                      35.0 ps
IR drop                    0.67%                        0.69% (4.8 mV)
Power, workload            180.7 mW                     184.1 mW
Whole run                  8,175 s                      3,622 s
========================== ============================ ============================

Of the project's own checks on T29, the scan shift and four-state
simulations pass, the slice's targets pass (utilization 47.99%, SLVT
3.0%, hold buffers 4.0%, skew 64.4 ps), and the top's targets pass but
the cluster skew (189.2 ps) and the crossing lengths (137 of 1,623 over
1.1 times straight, worst 1.38). Flat timing meets every internal path
and FF hold (+7.9 ps) and misses only at ports: setup at SS -14.4 ps at
``tile0_req_valid``, hold at SS -0.9 ps at ``tile3_valid``.

7 ECO revision (E9s, E9a, E9)
=============================

The slice's ECO first stopped on 'the ECO changed out_data[92]$_DFFE_PP_,
a register, memory or clock cell'. A probe in a scratch copy of the
stage showed the register at its base place after every repair and
two sites to the right after the legalizer, beside rebuffer7526, which
the slew repair had grown to BUFx5 in place, although the register was
LOCKED. With the frozen cells held FIRM for the whole stage the
register stays and the resized buffer is placed legally (commit
0708a12). The slice's ECO then changes 3.40% of its base's instances
(903 hold buffers added, 897 cells resized, 32 moved) and its whole
sign-off passes (E9s, 29 checks, setup +26.1 ps at SS, hold +8.5 ps
at FF with 10 ps of uncertainty).

The top's ECO rounds ended at +18.8 ps on the router's extraction,
but sign-off's slack check read -48.4 ps at SS (E9a) on
``u_noc0.hold_err[3]`` into ``u_link4.fill_data_n[76]``, through an
INVx1 driving 21.5 fF at 239 ps towards a slew buffer that the
legalizer had put 15 um away. A last round (``9_finish``, commit
6000091) reads the routed DEF as sign-off extracts it (-48.5 ps there
too), sizes two cells up and adds none:

.. code-block:: text

   9_finish  start -48.48 ps; 2 resized; end +17.63 ps; 2 resized, 1 moved, 4 nets routed again

E9 is the whole sign-off of the ECO revision on commit 6000091, run
with ten jobs (3,727 s), beside CI and the hand-off views:

.. code-block:: text

   SIGNOFF FAIL lovcen_sfc_eco (not signed off): 25 passed; failed: power, ir, levels; open: mutants, electrical
   PASS  slack        36 of 36 items passed (setup +12.4 ps at SS, hold +6.5 ps at FF with 10 ps of uncertainty)
   PASS  drc          3 of 3 items passed (957 windows)
   OPEN  electrical   fail slew/func/SS: 1627 pins over; worst cross0_buf1034/A 0.3805 ns (at most 0.12)
   ERROR power        error run: macro.report: there is no file build/signoff/sfc_slice_eco/report.json

The configuration reads the slice's ECO run from the folder that
``make signoff-eco-slice`` writes, and E9s had been run into a folder
of its own. E9r is the same whole sign-off, run alone, with that
folder linked to E9s (thirteen jobs, 3,044 s):

.. code-block:: text

   SIGNOFF OPEN lovcen_sfc_eco (not signed off): 28 passed; open: mutants, electrical
   PASS  power        4 of 4 items passed (184.3 mW)
   PASS  ir           2 of 2 items passed (VSS 0.694 %, 4.86 mV)
   PASS  levels       1 of 1 items passed (build/signoff/sfc_slice_eco/report.json says PASS)
   PASS  drc          3 of 3 items passed (957 windows)

The top's ECO changes 0.55% of its base's instances. Of the project's
own checks on the ECO revision, the scan shift and four-state
simulations and the ECO checks pass; the slice's target check fails
its utilization (48.17% against 48%, a base at 47.99% and 903 hold
buffers), the placement contexts fail setup at SS at u_slice0's
arrivals (-10.6 ps at the slice's outputs; the stage's own estimate
was +3.6 ps), flat timing misses only at ports (-15.9 ps setup at SS,
-9.5 ps hold at FF), and the top's targets fail as in the base
(cluster skew 189.0 ps, 139 crossings over 1.1 times straight).

8 Not run, and weaknesses
=========================

- The edge counts of the interface document, sections 7.1 and 7.2,
  were read off the RTL, and those of the core reset were seen in a
  scratch monitor on run core_reset (request at clk edge 4, STATUS bit
  2 two hclk edges later, the acknowledge one hclk edge after that, the
  queues' hold ending at clk edge 8 after a long reset and at edge 11
  after the one-edge reset). The AHB side's counts were not simulated.
- The bench reads every other hclk cycle after an AHB reset, so a
  transient shorter than that can pass between its reads, and its
  phase steps (250 ps and 40 ps) can step over a narrower window. The
  count of descriptor queue takes is checked only by
  ``make bench-probe``, because sign-off's bench refuses a probe.
- The top's first detailed route is cut after 600 s of wall time, so
  it is repeatable only on an equally loaded machine; T29's ran beside
  the slice's sign-off.
- The handshake was not put through a separate design review; its
  cases are those of the two edge runs.
