.. ------------------------------------------------------------------
.. 01_first_synthesis.rst  First synthesis of both levels
.. ------------------------------------------------------------------

==============================
Run S1 and T1: first synthesis
==============================

The full RTL of both levels was synthesized at the slow corner with the
project's synthesis script, the slice whole with its 19 memories and the
top with the slices as black boxes.

===================== ============ ============ ==================
Figure                sfc_slice    lovcen_sfc   Planned
===================== ============ ============ ==================
Cells                 37,608       60,425       27,000 and 16,000
Registers             8,446        26,804       about 9,000 (top)
Cell area (um2)       10,340       11,225       5,000 (slice cells)
Clock gates           472          290
SLVT share            6.4%         5.0%         35% at most
===================== ============ ============ ==================

The slice came out 39% above the plan's cell estimate, with flops
dominating (row-pointer staging, window and compaction ring). Its core
was therefore sized from this run at 48% utilization, which gives the
134.352 x 206.550 um slice of the floorplan document and a die of
865.728 x 541.080 um, against the plan's 115 x 184 um and 749 x 468 um.

The top was 60,425 cells against a planned size of 32,000, which the
size check allows up to 48,000. Each concentrator held 3,917 registers,
mostly two eight-deep compressed-word queues, each NoC interface 2,989
and the dispatcher 2,483. Run T3 of the rework record took it to 41,548.

Synthesis estimates slack by a layout estimate of its own; the
ideal-clock report before any repair read -52.9 ps on the slice
(`u_back.head_compress` to the 16 dense bank read enables, one 85 fF
net left to layout) and -51.2 ps on the top. Neither level's scan
chains fit the plan: two slice chains would hold 4,223 flops each and
three top clk chains about 8,351, against 4,000.

Not checked in this run: hold, equivalence of the top, and crossings.
The slice's synthesized netlist was proved equal to its RTL.
