.. ------------------------------------------------------------------
.. 05_top_route.rst  Top clock tree, routing and first sign-off
.. ------------------------------------------------------------------

=============================================
Runs T7 to T13: top routing and sign-off
=============================================

1 Flow
======

The top now continues from global placement through the same stages
as the slice: a clock tree stage with repair at SS and FF, global
route with repair, and detailed route with fill, then the GDS merge,
which takes the routed slice's GDS in place of its abstract. The clock
layers stop at M6, which every slice blocks, so no clock net crosses a
slice. The tree builder balances the top's registers against the
slice's own insertion delay from its timing view (282 to 335 ps at SS).
T7 to T9 and T11 ran on a scratch copy of the flow, T10 on commit
7143298, T12 on 5a5c5e7 and T13 on the RTL of the rtl-freeze tag.

2 Clock tree
============

The first tree (T7) clocked the top's registers between 645 and
1,189 ps, with clock gates of the NoC interfaces up to 400 ps ahead of
their registers. The gates of the 512-bit hold registers each drive
hundreds of flops, and their enables missed setup by 110 ps. Copying
the gates near their flops (T8) took the latency to 363 to 869 ps and
setup at the tree stage to +3.2 ps, hold +9.9 ps.

Global routing then moved the clock arrivals again. The hub's
registers arrived 100 to 150 ps later than estimated at placement and
the slice links near the slices did not, so the links, which take the
hub's fill data, saw up to 190 ps of negative skew. The table below
gives the spread of register clock arrivals at SS by unit.

=================== ================ ================
Unit                Placement (ps)   Global route (ps)
=================== ================ ================
Slice links         774 to 822       837 to 1,015
Concentrators       773 to 838       834 to 973
NoC interfaces      780 to 903       879 to 1,129
Dispatcher          778 to 914       878 to 1,159
Slice clock pins    382 to 517       431 to 526
=================== ================ ================

A trial with clock layers M5 and M6 and a double width and spacing rule
on every clock net narrowed the links to 792 to 864 ps at global route,
but was not carried into the flow.

3 Top channel
=============

In T8 hold repair after global route stopped at its buffer limit
after 11,128 buffers and global routing then failed on congestion
(GRT-0232) in the top channel over slice 5. With overflow allowed, T9
routed with 45,109 router markers, half of them in a 50 um square over
slice 5's right corner. That is where the wires from the hub to
slices 0 to 5 and to concentrators 0 to 2 leave the hub, which review
finding L1 had put at 2,052 wires for a channel sized to 1,710.

The slice was made 722 rows tall in place of 765, and the 11.6 um went
to the top channel (T10), with the die unchanged. The slice's
utilization went from 45.3% to 47% at routing, and it routes clean.
Timing improved, as the table below shows, but the router's markers did
not fall.

============================= ============== ==============
Figure                        T9             T10
============================= ============== ==============
Top channel                   64.0 um        75.6 um
Setup at global route (ps)    -652.9         -200.7
Hold at global route (ps)     -137.2         -1.0
Setup after routing (ps)      -496.6         -150.5
Hold after routing (ps)       -73.6          +7.7
Router markers                45,109         48,391
============================= ============== ==============

Padding every cell by a site (T11) and a low-density band along the
slices' top edges were tried next. The band stopped legal placement
(taps under a partial blockage), and the padding made setup at global
route -659 ps without easing the channel, so neither was kept.

The markers sit 0 to 20 um above slice 5's top edge, between slice
5's link box and the hub, mostly shorts and end-of-line faults on M2,
M4 and M6 among repair buffers (3,056 slew buffers and 1,418 timing
buffers in a 60 x 45 um box). That throat carries every horizontal
wire from the hub to the left half, at about 27 tracks a micron. A
shared fill bus for each NoC port in place of one for each slice would
take about 640 wires out of it. That is an RTL change, and it was not
made.

4 Sign-off of T10
=================

T10 ran the whole sign-off of the top in both modes. These checks
failed:

::

   FAIL  crossings  reset/rst_n: rst_n to u_reset_pipe.branch[0]: stage 1 of 2 ... feeds
                    u_reset_pipe.rst_out[0], u_reset_pipe.rst_out[4], ...
   FAIL  electrical slew/func/SS: 3719 pins over; worst _053695_/A 0.6813 ns (at most 0.16)
   FAIL  slack      setup/func/SS: -0.13366 ns, u_noc0.hold_err[3] to u_link4.fill_data_n[15];
                    294 of 43512 endpoints miss
   FAIL  lvs        shorts: 1032 shorts: VSS to scan_in[5] to tile0_data[110] ...
   FAIL  clocks     port_skew/func/SS/clk: 0.10769 ns (at most 0.05), u_cwr.cwr_strb[34];
                    slew/func/TT: 110.02 ps (at most 60)

The crossing fault was real. The reset synchronizer cleared its flops
asynchronously, so rst_n's falling edge passed its output straight into
the reset pipeline, whose registers sample it as data. The synchronizer
now samples rst_n on both edges (commit f9f9b15), which costs two edges
of assertion. The LVS shorts and most slew faults follow the router's
markers. Hold at FF passed, and so did the bench, gate simulation,
equivalence, structure and constraints.

T10 was stopped after these checks, when the RTL changed.

5 Sign-off of T12 and T13
=========================

T12 ran the same flow after the synchronizer change. Its crossing
check still failed, now at the pipeline's root: synthesis had built
the test mode mux and the root's input as one OA222 with a consensus
term, through which rst_n reaches the root even with test_mode held
low. The bypass is now written as an OR in which test_mode gates rst_n
alone, which synthesis makes one AO21. T12 read the top's drop from
the bumps at 1.18% on VDD and 1.15% on VSS, under the top's 1.4%, but
its analysis took 29 mW in all, so the slices' power was left out. It
was stopped before its routing and DRC checks.

T13 ran on the frozen RTL. Its routing, DRC and mutant checks had not
finished when this record was written, so they are not reported. Its crossing check failed only on the
shift-mode entry for rst_n, which the check never searches. With that
entry gone, the crossing check alone passed on T13's netlist. The
other failures follow the routing:

::

   FAIL  slack      setup/func/SS: -0.34601 ns, noc0_rsp_data[189] to
                    u_noc0.gen_hold[0].beat[189]; 3417 of 43515 endpoints miss
                    hold/func/FF: -0.085924 ns, noc0_rsp_data[504] to
                    u_noc0.gen_hold[3].beat[504]; 493 of 43511 endpoints miss
   FAIL  electrical slew/func/SS: 4030 pins over; worst 0.669 ns (at most 0.16)
   FAIL  lvs        shorts: 1085 shorts: VSS to _000628_ to _000629_ ...
   FAIL  ir         drop/VDD: 7.198 % (at most 1.4), 50.4 mV at u_slice3
                    drop/VSS: 6.8253 % (at most 1.4), 47.8 mV at u_slice7
   FAIL  clocks     port_skew/func/SS/clk: 0.1906 ns (at most 0.05);
                    slew/func/TT: 160.48 ps (at most 60)

T13's drop counts each slice at the 115 mW of its own run, 952 mW in
all. The worst points lie inside slices 3 and 7, under the M7 straps
(0.544 um at a 19.2 um pitch) that feed the slices' M6 pins, which are
too sparse for that current. Bench, gate simulation, equivalence, RTL,
structure, coverage, placement, grid, macros, power, constraints and
exceptions passed.

The same flow gave setup after routing of -150 ps (T10), -231 ps (T12)
and -307 ps (T13) on netlists that differ in a few gates. Hold repair
after global route stops at its buffer limit in each, and where it
stops decides the rest, so the top's results swing from run to run.

6 Own checks
============

The scan shift simulation passed every chain of both final netlists
(3 chains of 3,000 flops in the slice; 24 chains of 3,002 through the
slices, 6 of 3,260 and 1 of 1,379 at the top), and the four-state run
found no control output unknown after reset at either level. Flat
timing with sign-off's parasitics of S11 and T13 read these slacks:

=========== ============ ============
Corner      Setup (ps)   Hold (ps)
=========== ============ ============
SS, func    -301.2       -143.2
FF, func    +169.5       -117.8
SS, shift   +221.7       -143.2
FF, shift   +593.1       -117.8
=========== ============ ============

The target check passed the slice (utilization 47.5%, SLVT 3.8%, hold
buffers 2.2%, skew 63.4 ps with derates) and at the top the channels,
SLVT share (20.2%), IR split, bump feeds and top channel tracks (73.2%).
It failed the top's hold buffers (9.1% of cell area against 8%), and
could not measure the cluster skew, because extraction refuses the
top's shorts (RCX-0577).

Each of the project's checks was run on its bad inputs
(``make test-checks``). All failed as they must but one: the slice
tree case of the target check, which makes every clock buffer SLVT but
those of one register's path, now reads 77 ps of skew on the 722-row
slice, under the 80 ps limit, so the check passed that bad input. The
case stays in as a listed miss.

7 Not done
==========

The top's router markers are not cleared, so its routing, LVS, DRC and
slew checks fail. The clock tree misses the 80 ps clock slew at some
leaves and the 50 ps port skew. The drop has not been read at the top
from a clean route.
