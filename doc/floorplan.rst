.. ------------------------------------------------------------------
.. floorplan.rst  Floorplan, power grid and clocks of both levels
.. ------------------------------------------------------------------

=====================
Lovcen-SFC floorplan
=====================

1 Outline
=========

The die is an L: a W x H box with W = 1.6 H whose lower right quarter
is left to the NoC router. It holds nine sites of one slice size in
two bands. The short leg holds slices 0 to 2. The upper band holds
slices 3 to 5 above them, the hub site and slices 6 and 7 above the
notch. A top channel runs along the top edge, and a band channel
separates the short leg from the upper band. Every slice is placed R0.

.. image:: sfc_slice_placed.png
   :alt: Placed slice, memories in light green

1.1 Slice size
--------------

The slice was first sized from a synthesis of 45,865 cells at 48%
utilization after repair, which gave a core of 27,630 um2 and 765
rows. Routed, it held 7,420 um2 of cells with its memories at 45.3% of
that core, so 43 rows (11.61 um) went to the top channel (section 1.2).
The slice is now 2,488 sites by 722 rows, that is 134.352 x 194.940 um
(26,191 um2).

The staging window now has 24 entries. The same estimate from that
synthesis is given below (run S12).

============================================ ==========
Quantity                                     um2
============================================ ==========
Standard cells after synthesis               5,806
Scan flops (0.073 um2 more for each SDFH)    642
Repair and clock tree, 15%                   967
Taps                                         88
Memories (section 2)                         5,098
Total                                        12,601
Core at 48%                                  26,252
============================================ ==========

The estimate asks two rows more than the outline has, which the
routed slice does not need: sign-off run S12 measured 7,280 um2 of cells in
it, 47.6% with the memories and taps, against the 48% of the specification, so
the outline stays. The hold and transition ECO, which may add up to
4% more instances, goes into the free half of the core.

1.2 Top channel
---------------

Every wire between the hub and slices 0 to 5 or concentrators 0 to 2
crosses the hub's left edge, either in the top channel or in the band
channel. Over the slices, M7 runs vertically and M8 carries the mesh,
so no horizontal track crosses a slice. The wires are counted from the
ports of the top's units.

=========================================== =======
Wires                                       Count
=========================================== =======
fill\_ (6 slices x 132)                     792
rd\_ (6 x 28)                               168
cmd\_ (149 shared, 2 a slice)               161
stat\_ (6 x 28)                             168
Slice and concentrator resets               9
Compressed-word links (3 x 181)             543
Job and tag control to concentrators 0-2    52
AHB-Lite from the left edge                 116
Total                                       2,009
=========================================== =======

M4 and M6 give 36.4 horizontal tracks a micron, 34 after the M6 straps,
of which 80% (27) is taken as usable. The count above assumed shared
command wires. The RTL sends each slice its own command word, and a
recount of the top channel gives 2,052 wires (review finding L1), which
need 76 um. The top channel is 280 rows (75.60 um) tall, taken from
the slice height at an unchanged die. It is still the densest place of
the top's routing (runs T9 and T10).

1.3 Die and sites
-----------------

With w and h the slice size, c the channel and t the top channel,
W = 6w + 5c and H = 2(h + t). The upper band then starts exactly at
the notch's upper edge, and the short leg sits below the band channel
with a strip of t - c = 63.72 um under it. The column pitch is held to
the 0.048 um M5 track grid, so that slice pins meet the top's tracks,
and W is rounded up to 0.432 um, a whole number of sites and M5 tracks.
The floorplan stage takes w and h from the slice's abstract. The
resulting outline is given below.

========================= ============================ ==========================
Quantity                  Value                        Grid
========================= ============================ ==========================
Die W x H                 865.728 x 541.080 um         16,032 sites x 2,004 rows
W / H                     1.6000
Notch                     x >= 432.864, y < 270.540 um
Column pitch              146.256 um                   3,047 M5 tracks
Channel between columns   11.904 um
Band channel              11.880 um                    44 rows
Top channel               75.600 um                    280 rows
========================= ============================ ==========================

The sites are listed below by their lower left corner.

============= ============= =============
Site          x (um)        y (um)
============= ============= =============
u_slice0      0.000         63.720
u_slice1      146.256       63.720
u_slice2      292.512       63.720
u_slice3      0.000         270.540
u_slice4      146.256       270.540
u_slice5      292.512       270.540
Hub           438.768       270.540
u_slice6      585.024       270.540
u_slice7      731.280       270.540
============= ============= =============

2 Memory placement
==================

The memories of a slice stand R0 or MY, so that their pins, which are
all on one side, face the logic that uses them. A keep-out of 2 um,
made by cutting the rows, surrounds every memory.

======================= ===== ================================ ======
Memory                  Count Place                            Facing
======================= ===== ================================ ======
fakeregfile_32x46       8     Left column, stacked from the    MY
                              top edge down
fakeregfile_32x46       8     Right column, stacked likewise   R0
fakeram7_64x256 index   1     Lower left corner                MY
fakeram7_64x256 value   1     32.4 um right of the index bank  R0
fakeram7_256x32         1     Lower right corner               R0
======================= ===== ================================ ======

The dense banks face the scatter and read logic between the columns,
which ends at the top edge with the out\_ registers. The index and
value banks face each other across the window and funnel logic. The
row-pointer buffer faces the descriptor logic beside the value bank.

3 Pins
======

All slice pins are on the top edge, on M5, 8 um clear of the dense
columns, each group in a span of its own, so that a new synthesis of
the slice keeps the order that the top's crossings and link boxes are
laid out for. The spans are given below, in um from the slice's left
edge. The pin placer orders the pins within each span.

============ ============= ==============================================
Group        Span          Pins
============ ============= ==============================================
Scan in      8.0 to 8.4    scan_in
Clock        16.6 to 17.0  clk
Output       42.0 to 72.7  out_data, out_valid, pnl_strobe, stat_errors,
                           scan_en
Fill         70.1 to 91.4  fill_data, fill_valid, fill_part, pnl_add,
                           cmd_data, cmd_valid, cmd_ready, stat_noc_err,
                           stat_done
Request      90.6 to 100.7 fill_err, rst, rd_credit, rd_valid, rd_addr,
                           out_cw_valid, out_cw_last, out_cw_credit,
                           out_cw_addr, out_cw_strb, stat_busy,
                           stat_panel, stat_scatter
Scan out     42.0 to 100.7 scan_out
============ ============= ==============================================

The top's ports are placed as below.

===================================== ====================================
Ports                                 Place
===================================== ====================================
noc0\_, cwr\_, clk, rst_n, noc1\_     Notch's upper edge below the hub, on
                                      alternate M5 and M7 tracks, 0.1 um
                                      clear of the notch blockage
tile0\_ to tile2\_                    Top edge above slices k and k + 3
tile3\_                               Top edge above the channel between
                                      slices 6 and 7, one slice wide
h\*, irq                              Left edge beside the top channel
scan_in, scan_out of chains 0 to 23   Top edge above the link box of the
                                      chain's slice
scan_in, scan_out of chains 24 to 30  Top edge above the chain's first
                                      and last flop
scan_en, test_mode                    Top edge above the hub
===================================== ====================================

The ports of the top's own chains are placed above the hub with the
others and moved once the chains are stitched, because only the stitch
fixes where a chain ends.

Once the power grid is drawn, every signal pin moves onto the nearest
free routing track of its layer (the floorplan's tracks start at
0.012 um on M4 and M5 and at 0.016 um on M7), 0.1 um clear of the
supply shapes along its edge and two tracks from the pin before it, in
the same order.

3.1 Crossing wires
------------------

Every signal of slices 0 to 2 but clk and scan_en crosses the slice
above it, 541 wires a slice. Over an upper slice the top routes only
M7, which is vertical, so each crossing is one straight M7 wire of
about 212 um, and its far end's slew is set by that wire's resistance
and its coupling to the wires beside it. Each crossing has an M7 track
of its own, three tracks (0.192 um) from the next, in the pins' order
and as near the pins as that step allows. The tracks leave three slots
in each corridor for M7 strap pairs. While the detailed router runs,
every other M7 track over the upper slice that is clear of the straps
carries a fence of minimum width, so that each crossing keeps its
track. Global routing sees no fences, since it would count their
spacing against the crossings' own tracks.

A BUFx12f at each end stands on the crossing's track: in the band
channel, and at the foot of the lower link box, staggered over 12
rows. The jog from a slice pin to its track lies in the band channel,
on the stub between the pin and the band buffer, and the jogs to the
link flops lie in the link box, which is widened over the corridor.
The M7 straps keep out of the crossing corridors, from the band
channel to the top of the link boxes, and stand in the slots and
beside the corridors.

4 Placement
===========

The notch has a placement blockage, a routing blockage on every
routing layer and no rows, also for the first 1.08 um above it. The
band channel, the channels between slices and the strip under the
short leg carry soft blockages, so that only buffers are placed there
later, and the slices keep 1.08 um of cut rows around them.

The hub units (NoC interfaces, compressed-write concentrator,
dispatcher, both FIFOs, reset synchronizer and pipeline, status
synchronizers) are held to the hub site by a region. A gate joins the
region when all the registers and ports that it feeds, or all those
that feed it, belong to the hub. Each concentrator is held in the same
way to a region of 74 rows along the top edge, one slice wide, under its
tile port: concentrators 0 to 2 above their columns and concentrator 3
centred on the channel between slices 6 and 7. Each slice link is held
to a box of 20 rows at the foot of the top channel over its slice's
pins, a lower slice's box above its upper neighbour's. The AHB-Lite
registers are placed freely.

The placer keeps every other cell out of a region, so the rows between
the link boxes and the concentrator regions stay free for the buffers
of long wires. Every signal pin of a lower slice, except clk and
scan_en, has a buffer of its own in the band channel, held to a box
over the slice's pins and kept through placement. The wire between
that buffer and the top channel crosses the upper slice and is given
M6 and M7, the layers that it will be routed on.

The placement density is 0.70 in the slice, where 0.60 spread the
segment-advance loop over the slice and missed setup by 30 to 80 ps at
global placement, and 0.60 at the top. Both
levels are legalized at the end of global placement, so that taps and
keep-outs are judged on real rows.

5 Power grid
============

Both levels share VDD and VSS. The slice grid ends on M6, whose straps
are the slice's supply pins. The top joins them from M7 and feeds the
die from an M8 and M9 mesh under the bumps.

=========== ======== ========= ========== ========================
Layer       Width    Pitch     Level      Use
=========== ======== ========= ========== ========================
M1, M2      0.018    0.54      both       Rails along the rows
M5          0.120    4.8       both       Straps, 0.6 over memories
M6          0.288    5.12      both       Straps, slice supply pins
M7          0.544    9.6       top        Straps, out of the crossing corridors but in their slots
M8, M9      1.800    6.25      top        Mesh, VDD and VSS alternating
=========== ======== ========= ========== ========================

The bumps stand at a 50 um pitch for each supply, VDD from 12.5 um and
VSS half a pitch up and right. Each bump's 16 um pad covers two whole
M9 straps of its own net, and each of these is a supply pin on M9 as
long as the pad, so that the top's drop is read from the bumps. The
M6 to M7 vias use a 0.078 um cut pitch, because the default arrays
break the cut spacing rule, and the M7 to M8 and M8 to M9 vias a sparse
pitch (0.304 and 0.570 um), which keeps the mesh's cuts to a few per
crossing. With one strap of each net under every bump row and column,
the drop from the bumps was 7.2% with each slice at the 115 mW of its
own run (run T13); the dense mesh shortens the way from every M7 strap
to the next M8 strap of its net from 50 um to 6.25 um.

Static IR drop is shared out as 0.5% of the supply inside a slice and
1.4% in the top, since the two drops add. The macro power that counts
into it is 9.3 mW a slice (2 mW per 64x256, 0.5 mW per 256x32 and
0.3 mW per 32x46 memory). Sign-off adds these figures to the power of
a memory's timing view, and the kit's views carry placeholder power
(5.5 mW a register file), so the slice's sign-off reads the views with
that power taken out. The slice then draws 18.6 mW (run S12), where it
was counted at 115 mW before. The dense banks of the slice's right column
drew 0.60% with M5 straps at 1.2 um over the memories (run S9) and
0.43% at 0.6 um.

6 Clocks and scan
=================

The clk root is a buffer on the clk port in the hub's first row, fed
from the notch edge. A placed trunk of BUFx16f, at most 150 um apart,
runs from it to the channel between slice 5 and the hub, up that
channel, east and west along the top channel, and down into the band
channel over the lower slices, with a stop over every slice clk pin,
so no clock net crosses a slice. Each slice takes clk on its top edge
from a tap of its own. The top's registers hang on 40 taps, split by
unit and by kind (plain registers, small and wide clock gates), each
on its nearest trunk buffer, and the tree builder builds only the
leaves below the taps. Pad chains bring every tap to the latest group,
a slice counting with the middle of its insertion delay from its
timing view (runs C2 and T19). hclk enters on the left edge with
AHB-Lite. scan_en gets its own buffer tree at the clock tree stage.
The slices' clk arrivals are given in the integration notes.

Scan flops replace the flops after the floorplan. The chains are
stitched by location after global placement: each chain owns two
neighbouring strips of equal flop count and runs down the first and up
the second, so that both its ends are at the top edge. The chains are
listed below.

============ ============================================ ===============
Chains       Content                                      Ports
============ ============================================ ===============
Slice 0 to 2 The slice's flops                            scan_in[2:0],
                                                          scan_out[2:0]
Top 0 to 23  Chain 3i + j: link stage, u_slice<i> chain   scan_in[23:0],
             j, link stage                                scan_out[23:0]
Top 24 to 29 The top's clk flops                          scan_in[29:24]
Top 30       The top's hclk flops                         scan_in[30]
============ ============================================ ===============

The link stages (``u_link<i>.scan_in_stage`` and
``u_link<i>.scan_out_stage``, 48 flops) stay plain flops and belong to
no chain of the top. Without them, a port on the top edge reached a
lower slice's pin across its upper neighbour, and the 400 and 450 ps
port budgets were missed by up to 360 ps.

A chain must hold at most 4,000 flops and must not end on a
synchronizer's first stage.
