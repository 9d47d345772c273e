.. ------------------------------------------------------------------
.. 02_top_rework.rst  Top size and transport rework
.. ------------------------------------------------------------------

=====================================
Runs T2 to T5: top size and transport
=====================================

Run T2 placed the first top on the L floorplan. Timing missed by
824.6 ps, on the path from the hub to ``u_slice0/fill_data``, and the
transport paths to slices 0 and 3 ran 410 to 480 um. The strip
assignment was one 149-bit register broadcast to all eight slices, and
a trial repair still left -690 ps on it. A trial global route overflowed by 10,235 tracks, with a peak of
288% where the short leg's traffic enters the hub at the inner corner.

The fix had three parts. Strip assignments now travel as five 32-bit
words point to point. Each slice got a register stage of its own
(``u_link0`` to ``u_link7``), held by a region at the foot of the top
channel over its slice's pins, so that each hop has a whole cycle. The
storage was cut: compressed-word credits from eight to four, the job
table from eight slots to four, and the slices' error and scatter
figures held once, in the links.

=============================== ============ ============
Figure                          Before (T1)  After (T3)
=============================== ============ ============
Cells                           60,425       41,548
Registers                       26,804       20,789
Concentrator, each (cells)      8,004        5,458
NoC interface, each (cells)     7,435        5,956
Dispatcher (cells)              8,679        5,138
=============================== ============ ============

At global placement the transport paths went from -942 ps to -312 ps
with the links held in place (T4, on a scratch copy of the flow), and
the top's own control paths met. Without the link regions the same
netlist read -1,305 ps, so the regions are part of the flow.

Run T5 is the committed flow at commit a03d698. Its worst path is
functional-mode scan, from ``u_slice0/scan_out[1]`` through eleven
buffers to the port, against the 450 ps output budget that the limits
give every port in that mode. The end of its report:

::

     1   33.4  428.1  258.2  258.2 v u_slice0/scan_out[1] (sfc_slice)
     1   10.2   34.6   73.7  880.5 v rebuffer17431/Y (BUFx3_ASAP7_75t_SL)
                34.6    0.7  881.2 v scan_out[1] (out)
                     -450.0  520.0   output external delay
                            -361.2   slack (VIOLATED)

WNS reads -361.2 ps and TNS -4,264 ps. That is the next fix. Global routing of the top was not run
again after T2.
