.. ------------------------------------------------------------------
.. 04_slice_route.rst  Slice clock tree, routing and first sign-off
.. ------------------------------------------------------------------

===========================================
Runs S4 to S7: slice routing and sign-off
===========================================

1 Flow
======

The slice now continues from global placement through four stages.
The clock tree stage buffers the input ports, repairs slew, builds the
tree within 30 ps of skew and 60 ps of sink slew, reads the constraints
again with the tree built and repairs setup at SS and hold at FF with a
15 ps margin. scan_en is left free in every stage. The global
route stage repairs again on the routes. The route stage places fill,
routes M2 to M6 and writes the database, the DEF and the netlist ahead
of extraction. KLayout then merges the kit's cell layouts into the GDS
with the platform's layer map, the cells kept as instances.

2 Memory clock pins
===================

The memories' clock pins were first held off the net during the tree
and hung on the nearest leaf net afterwards. Their clock came 230 ps
after the registers', and hold repair needed 3,300 buffers. A buffer of
its own at each pin, fed from the net above the leaf, broke the 80 ps
clock slew limit on those feed nets (up to 219 ps). With the memories
left on the clock net as sinks, the tree clocks them with the
registers, so that is the flow.

The three ways are compared below at the clock tree stage, after
repair at SS.

================================ ============ ============ ============
Figure                           Leaf nets    Pin buffers  Tree sinks
================================ ============ ============ ============
Memory clock arrival (ps)        481          n/a          360 to 417
Register clock arrival (ps)      235 to 252   376 to 403   392 to 417
Hold buffers                     3,297        3,054        1,972
Hold buffer area (um2)           n/a          227          127
Clock slew faults after routing  not routed   40           0
================================ ============ ============ ============

3 Sign-off runs
===============

The whole sign-off of S5 ran on the routed slice in both modes in 33 minutes
and 8 GB. Setup, hold, clocks, constraints, equivalence, DRC, power and
the bench passed. These checks failed:

::

   FAIL  routing   fail shorts: 12 shorts: VDD to fill_data[26] on M5 at 35.004 206.509 um, ...
   FAIL  lvs       fail shorts: 1 shorts: VDD to cmd_data[30] to fill_data[26] to fill_data[49]
   FAIL  electrical fail port_buffers: 3 ports meet logic with no buffer or pad between:
                   cmd_valid, out_cw_credit, pnl_strobe
   FAIL  ir        fail drop/VDD: 0.82271 % (at most 0.5), 5.76 mV at u_back.u_banks.g_bank[6]...
                   fail drop/VSS: 0.84314 % (at most 0.5), 5.9 mV at u_back.u_banks.g_bank[11]...
   FAIL  gatesim   fail synth/test=csr: ... sfc_concentrator.sv:330: Assertion failed in
                   lovcen_sfc_tb.dut.u_concentrator0

The routing faults are all at the top edge, where pins on M5 were
placed beside the M5 straps and over the via stacks to the top rail.
The pins are placed before the grid exists, so nothing kept them off.
Closing the stretch under each strap pair (with 0.1 um either side) to
pins cleared them in a scratch copy of the flow (S6): the router ended
with no violation, and routing and LVS passed there.

The drop stays under 2.4 mV at the standard cells and reaches 5.9 mV
only at the dense banks of the two edge columns, against the 3.5 mV
that the slice's 0.5% allows. The gate simulation fails in both the
synthesized and the routed netlist at the first clock edge of every
seeded run, and passes from all-ones, so it follows reset, not layout.
The record check needs a committed row in runs/signoff.csv.

The three inputs that reach logic now each get a buffer at the port,
170 in all with the other inputs. With that, the partial sign-off of S6
failed on scan enable slew instead:

::

   FAIL  electrical fail slew/func/SS: 23 pins over; worst
                   u_back.u_readout.words[352]$_DFF_P_/SE 0.189 ns (at most 0.16)

The constraints hold scan_en low, so the flow's timer saw no slew on its
tree, and setup repair had sized its buffers down. The stages now lift
that case analysis after every read of the constraints, and repair slew
again after setup repair. S7 repeats S6 with this and with denser
memory straps (1.2 um in place of 2.4) for the drop at the dense banks.
The whole sign-off of S7 passed 24 checks, routing, LVS, DRC and
electrical among them, and failed three:

::

   FAIL  ir        fail drop/VDD: 0.57614 % (at most 0.5), 4.03 mV at u_back.u_banks.g_bank[14]...
                   fail drop/VSS: 0.593 % (at most 0.5), 4.15 mV at u_back.u_banks.g_bank[11]...
   FAIL  gatesim   fail synth/test=csr: ... sfc_concentrator.sv:330: Assertion failed ...
   ERROR record    runs/signoff.csv has no row for sfc_slice

The denser straps took the drop from 0.84% to 0.59%. The bank over the
worst point already has 33 vias to its M4 supply bars, so the rest
seems to lie in those bars between the vias. Straps closer still, or
wider, over the dense banks are the next step. S6 and S7 ran in a scratch copy, in which the lock check
had nothing to compare.

4 Figures
=========

The figures before and after the new stages are given below. The
placed and routed columns are the flow's own reports of run S4, and S5
and S7 are sign-off's figures.

================================ =========== =========== =========== ===========
Figure                           Placed (S4) Routed (S4) Sign-off S5 Sign-off S7
================================ =========== =========== =========== ===========
Setup WNS at SS (ps)             +11.5       +24.2       +31.5       +31.4
Setup TNS at SS (ps)             0           0           0           0
Hold WNS at FF (ps)              n/a         +12.1       +10.5       +12.3
Global route overflow (tracks)   n/a         6           n/a         n/a
Router violations                n/a         78          49          0
Cell area (um2)                  7,065       7,454       7,361       7,420
Utilization                      44%         45%         45.2%       45.4%
Clock skew (ps)                  n/a         24.2        31.0        38.8
Port skew (ps)                   n/a         n/a         12.8        24.8
Hold buffers                     n/a         3,178       3,178       4,063
IR drop, worst rail              n/a         n/a         0.84%       0.59%
================================ =========== =========== =========== ===========

Cell area leaves out the memories (5,098 um2). The placed column has
ideal clocks and estimated wires. The overflow is counted against the
25% capacity derate, and every edge over it had free tracks. In S7 the
hold buffers take 247 um2, 3.3% of the cell area, and 2.5% of the cells
are SLVT.

5 Not checked
=============

Shift mode was timed but its chains were not flushed. The memory views
are typical only, so memory paths are estimates. The IR drop rests on
the macro powers of the specification. The pin and grid changes of S6
and S7 belong to the pin and grid stages and are not yet in the flow,
so the committed flow still routes with 81 violations at the top edge.
The 545 clock gates that synthesis inferred have their test enable
tied low, which no check here judges.
