.. ------------------------------------------------------------------
.. integration.rst  Chip integration notes for Lovcen-SFC
.. ------------------------------------------------------------------

==============================
Lovcen-SFC integration notes
==============================

1 Design
========

Lovcen-SFC is delivered as one hard block, ``lovcen_sfc``, that holds
eight placements of one hardened slice, ``sfc_slice``. The block is an L
with its lower right quarter free for the NoC router, and it runs on one
supply pair (VDD, VSS) and two asynchronous clocks, ``clk`` at 1.0 GHz
and ``hclk`` at 400 MHz. Two revisions are delivered. The base revision
is the routed layout. The timing ECO revision is the same layout after a
timing-only script that meets the later hold and transition targets,
with outlines, ports, clock trees and memories unchanged.

The block is not signed off. The slice passes its whole sign-off in
both revisions (runs S16 and E11s), with its memories' delays scaled
from their typical view by the kit's own corner spread, so its timing
figures are estimates. The top of run T32 meets setup at SS and hold,
is clean in routing, DRC and LVS, meets the drop, the clock slew and
the port skews, and misses the data transitions of its crossing
wires; its whole sign-off passed 27 checks with the electrical and
mutant checks open. The top's ECO revision (run E11) meets setup at SS (+19.3 ps) and hold
with 10 ps of uncertainty (+5.2 ps at FF), is clean in routing, DRC
and LVS, and misses the 120 ps data slew on 1,760 pins, 1,582 of them
at the crossing, band and link buffers; it changes no cell or net in
one box of the hub (section 8). The
open items stand in the README's status section. The hand-off files,
the arrivals and placements below come from the views of runs S16,
T32, E11s and E11, the drop from the same runs, and the change list
from runs E11s and E11.

2 Hand-off files
================

``make views`` builds both revisions, and ``make views-base`` or
``make views-eco`` one of them, into ``build/views/LEVEL/REVISION/``
(LEVEL is ``sfc_slice`` or ``lovcen_sfc``, REVISION is ``base`` or
``eco``). Each file is derived from the revision's routed database and
from the whole sign-off run made on its DEF. The files of one level and
revision are listed below.

======================== =====================================================
File                     Content
======================== =====================================================
LEVEL.gds                Layout as merged by the flow. The top holds the
                         slice's layout. The memories are empty cells of the
                         kit's names.
LEVEL.lef                Abstract. Every layer in use is closed over the
                         outline, and at the top the notch is left open on
                         every layer, with a gap below each notch pin.
LEVEL_SS.lib, _TT, _FF   Timing view at each corner, one corner a session,
                         written from the functional constraints without
                         their driving cells
LEVEL.v                  Netlist of the layout, every instance included
LEVEL_func.v             Functional netlist (section 2.1)
LEVEL_SS.spef, _TT, _FF  Parasitics of the sign-off run
LEVEL.func.sdc,          Constraints of each mode, written on the routed
LEVEL.shift.sdc          database with every name resolved
lovcen_sfc_slices.txt    Slice placements and clock arrivals (section 3)
SHA256SUMS               Checksums of the files above
======================== =====================================================

The SPEF files are sign-off's own extraction of the final layout. ASAP7
has one set of extraction rules, so the three corners carry the same
values, and sign-off times the slow and the fast corner on them alike.
The router's own extraction is not used,
because it refused a layout with shorts, as on the top of run T17. A
sign-off run made on another DEF than the revision's ``final.def`` stops
the build. The Liberty views and the written SDC are timed on the same
files. The memories have typical views only, so every timing figure of
these views is an estimate.

The written SDC needs no file of its own. Its port delays refer to the
clock pin of the register nearest the mean clock arrival over the slow
and fast corners (``-reference_pin``), as the sign-off constraints do.
Times are in ps and loads in fF, the units of the ASAP7 libraries, and
the driving cells name the kit's SS library. The top's timing views
leave out the bounds of the clock crossings, which have ``-to`` clocks.

2.1 Functional netlist
----------------------

The RTL of both levels declares the scan ports (``scan_en``,
``scan_in`` and ``scan_out``, and ``test_mode`` at the top), because the
top routes every chain through its own link stages into the slices. The
functional netlist therefore keeps the RTL's port list, so that it
stands in the RTL's place under the same instance. It leaves out the
fill, decap and tap cells, which have no function. With ``scan_en`` and
``test_mode`` held low it matches the RTL at every port except
``scan_out``, which carries the last flop of each chain where the RTL
gives zero. ``LEVEL.v`` keeps every instance of the layout for physical
checks. Neither netlist holds the slice's cells at the top, where
``sfc_slice`` is a module of its own netlist.

2.2 ECO revision
----------------

The ECO revision is built from ``build/sfc_slice_eco/`` and
``build/lovcen_sfc_eco/``, which hold the same file names as the base
folders, from the constraints ``constraints/LEVEL_eco.MODE.sdc`` and
from the sign-off runs in ``build/signoff/LEVEL_eco/``. Each can be
named otherwise on the make command line (``VIEW_SOURCE_eco_LEVEL``,
``VIEW_DATABASE_eco``, ``VIEW_SDC_eco_LEVEL_MODE``,
``VIEW_SIGNOFF_eco_LEVEL``). Its targets stop until those databases and
runs exist. The files of this state were built with ``make views``
from the layouts and whole sign-off runs S16 and T32 (base), whose
folders were named on the command line
(``VIEW_SIGNOFF_base_sfc_slice=build/signoff_runs/S16`` and
``VIEW_SIGNOFF_base_lovcen_sfc=build/signoff_runs/T32``), and E11s
and E11 (ECO), from the default folders. The ECO revision's slice
placements and arrivals are in its own ``lovcen_sfc_slices.txt``,
within 0.1 ps of the base's.

3 Slice placements and clocks
=============================

Every slice is placed R0 on the top's grid. The placements and the
arrival of the rising ``clk`` edge at each slice's ``clk`` pin are
listed below in ps, early and late with the 5% derates of the functional
constraints. They come from ``lovcen_sfc_slices.txt`` of
``make views-base`` on the routed top of run T32, with its designed
clock tree and the parasitics of its whole sign-off run.

========= ========= ========= ====== ============= ============= =============
Instance  x (um)    y (um)    Orient SS            TT            FF
========= ========= ========= ====== ============= ============= =============
u_slice0  0.000     63.720    R0     430.6, 489.5  333.9, 379.4  275.1, 312.7
u_slice1  146.256   63.720    R0     434.0, 492.0  331.8, 375.9  272.0, 308.1
u_slice2  292.512   63.720    R0     444.8, 503.7  338.3, 382.4  277.3, 313.1
u_slice3  0.000     270.540   R0     418.7, 480.6  329.8, 378.2  273.8, 314.2
u_slice4  146.256   270.540   R0     433.9, 496.5  339.0, 387.3  281.0, 321.2
u_slice5  292.512   270.540   R0     430.1, 490.3  333.8, 380.2  276.2, 314.6
u_slice6  585.024   270.540   R0     423.7, 484.7  324.3, 370.6  265.9, 303.9
u_slice7  731.280   270.540   R0     409.7, 470.5  316.1, 362.7  259.6, 298.0
========= ========= ========= ====== ============= ============= =============

The late arrivals at SS spread over 33.2 ps, from ``u_slice7`` to
``u_slice2``. Because one slice master serves all eight placements, hold
at a slice's ports depends on its own arrival, and the timing ECO judges
each placement with it. The slice's own insertion delay from its ``clk``
pin is in its timing views.

4 Power
=======

Both levels share VDD and VSS, and the block has no power domain or
switch. The grid is given below.

=========== ======== ========= ========== ================================
Layer       Width    Pitch     Level      Use
=========== ======== ========= ========== ================================
M1, M2      0.018    0.54      both       Rails along the rows
M5          0.120    4.8       both       Straps, 0.6 over the memories
M6          0.288    5.12      both       Straps, the slice's supply pins
M7          0.544    19.2      top        Straps, dropped onto the slices
M8, M9      1.800    6.25      top        Mesh, VDD and VSS alternating
=========== ======== ========= ========== ================================

The block is fed only at its bumps. Each supply has bumps at a 50 um
pitch, VDD from 12.5 um in x and y and VSS half a pitch up and to the
right. A bump whose 16 um pad lies wholly on the die has a pin on each
of the two M9 straps of its net under the pad. The routed top of run T32
has 139 VDD bumps (278 M9 pins) and 125 VSS bumps (250 M9 pins), as its
target check and the abstract agree. No bump pin lies over the notch. The
static drop limit is shared out as 0.5% inside a slice and 1.4% in the
top. The top measured 0.77% (5.4 mV) in run T32 with each slice at the
19.0 mW of its own run, its ECO revision 0.77% (5.4 mV) in run E11, and the
slice 0.37% in runs S16 and E11s.

5 Port timing
=============

Port delays count from the mean clock arrival at the block's registers
(section 2). Every input is driven by BUFx4_ASAP7_75t_R and every output
drives 10 fF. The clocks are listed below.

========= ============ ============ ========================== ============
Clock     Function     Shift        Uncertainty (hold, setup)  Slew limit
========= ============ ============ ========================== ============
clk       1.000 ns     10.0 ns      5 ps, 30 ps                80 ps
hclk      2.500 ns     10.0 ns      5 ps, 30 ps                80 ps
========= ============ ============ ========================== ============

The ECO revision is held to 10 ps of hold uncertainty and a data
transition of 120 ps, against 5 ps and 160 ps in the base revision. The external
delays of the top's ports are given below in ps. Every minimum delay is
zero.

====================== ===================================== ====== ======== ======== ========
Interface              Ports                                 Clock  Input    Output   Shift
====================== ===================================== ====== ======== ======== ========
AHB-Lite               h*, irq                               hclk   1250     1250     4000
NoC read 0, 1          noc0\_*, noc1\_*                      clk    400      450      4000
Tile output 0 to 3     tile0\_* to tile3\_*                  clk    400      550      4000
Compressed write       cwr\_*                                clk    400      450      4000
Scan chains 0 to 29    scan_in[29:0], scan_out[29:0]         clk    400      450      4000
Scan chain 30          scan_in[30], scan_out[30]             hclk   400      450      4000
====================== ===================================== ====== ======== ======== ========

``rst_n`` is asynchronous. Its wire is bounded to 1,000 ps in both
modes, without a hold check. ``hresetn`` is timed as an ``hclk`` input.
``scan_en`` and ``test_mode`` are constant in each mode: both low in
function mode and both high in shift mode. Every path between ``clk``
and ``hclk`` is bounded to 1,000 ps without a hold check.

The slice's ports keep 350 ps of the period each way for the slice
itself and leave 650 ps to the top's transport stage, so their external
delay is 650 ps in function mode and 4,000 ps in shift mode, against the
mean arrival of the slice's own registers.

6 Resets
========

Both resets are active low. ``rst_n`` resets the core and may be
asserted and released at any time, but it must stay low across at least
one rising ``clk`` edge, with ``clk`` running. ``hresetn`` resets the
AHB-Lite side and must be released on an ``hclk`` edge. The two resets
may be applied in either order and alone. The system must reset the NoC
router and the engines' credit state with ``rst_n``, and the router must
return each port's responses in request order.

After ``rst_n`` rises, the slices and the top's units leave reset
together and run from the eighth ``clk`` edge on, and a tile port takes
its first request at the ninth. Each reset crosses to the other clock in
a handshake, and the two queues between the clocks leave reset only
when the other side has acknowledged it, so a reset of any length is
safe at any ``hclk`` frequency up to 400 MHz. Software must write the
four credit depths after an AHB reset before it rings the doorbell, and
waits for STATUS bits 2 and 3 to clear after either reset. The edge-by-edge release order is given in
the specification, section Resets, and what each port shows in and
after a reset in the interface document, section Resets.

7 Scan
======

The block has 31 scan chains, with ``scan_en`` as the shift enable and
``test_mode`` taking ``rst_n`` past its synchronizer. Every chain shifts
at 10 ns in shift mode, on the rising edge of its clock, and none holds
more than 4,000 flops. The chains are listed below.

========== ========================================= ======= ====================
Chains     Content                                   Clock   Ports
========== ========================================= ======= ====================
0 to 23    Link stage, slice i chain j, link stage,  clk     scan_in[23:0],
           for chain 3i + j                                  scan_out[23:0]
24 to 29   The top's own ``clk`` flops               clk     scan_in[29:24],
                                                             scan_out[29:24]
30         The top's ``hclk`` flops                  hclk    scan_in[30],
                                                             scan_out[30]
========== ========================================= ======= ====================

A chain through a slice is two flops longer than the slice chain, and
neither link stage inverts. The slice's own chains use ``scan_in[2:0]``
and ``scan_out[2:0]`` of the slice. The chain order is fixed by the
stitch after placement and is held in the netlists, and no scan
description file or test pattern is delivered.

8 ECO change list
=================

The table below is taken from the ECO stage's report of each level
(``reports/13_eco_changes.txt`` and ``9_eco_changes.txt``) and the ECO
check. Every change must keep the outline, ports, clock trees and
memories, and at most 4% of a level's instances may be added, resized
or moved. The slice's row is run E11s on the base of run S16, the
top's run E11 on the base of run T32, both as the project's ECO check
counts them against the base's final DEF (fill and decap left out).
The top's ECO changes no cell or net in one box of the hub,
x 405 to 450 um and y 455 to 482 um, where the base's route is at its
limit.

========== ============ ========= ========= ========= ================== =========
Level      Instances    Added     Resized   Moved     Share of instances Limit
========== ============ ========= ========= ========= ================== =========
sfc_slice  53,600       1,040     882       4         3.59%              4%
lovcen_sfc 121,977      63        104       1         0.14%              4%
========== ============ ========= ========= ========= ================== =========

9 Not included
==============

The hand-off does not include the following:

- A sign-off of the top. The top of run T32 misses the 160 ps data
  slew on 219 pins, 212 of them crossing ends, and the mutant bar;
  its ECO revision (run E11) misses the 120 ps data slew and the
  same mutant bar, and flat timing misses FF hold by 2.3 ps at the
  compressed write outputs. The slice signs off in both revisions (runs S16 and
  E11s), but its ECO revision misses its utilization target (section 8
  and the README's status).
- Layouts or timing views of the memories beyond the kit's own. The
  memories' typical-only views make every timing figure an estimate.
- A netlist with supply connections, a CDL netlist, power or
  electromigration views, UPF, noise models, and scan description files
  or test patterns.
- Separate parasitics for each corner, because the kit has one set of
  extraction rules.
