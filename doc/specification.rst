.. ------------------------------------------------------------------
.. specification.rst  Lovcen-SFC block specification
.. ------------------------------------------------------------------

=============================
Lovcen-SFC specification
=============================

1 Function
==========

Lovcen-SFC converts sparse operands into dense 16x16 tiles for the
accelerator's engines, and dense results back into compressed rows. An
element is 16 bits, one BF16 value or a pair of FP8 values, and expansion
moves elements unchanged. Eight identical slices (``sfc_slice``,
instances ``u_slice0`` to ``u_slice7``) do the conversion. The top
(``lovcen_sfc``) holds the AHB-Lite registers, the descriptor queue and
its clock crossings, the dispatcher, two NoC read interfaces, four tile
port concentrators and the compressed write concentrator. Ports,
registers and operand formats are given in the Lovcen-SFC interface
document, which this specification does not repeat.

The operations are listed below.

=========================== ====================================================
Operation                   Result
=========================== ====================================================
Expand compressed rows      Dense tiles on one tile port, strips in pairs
Expand blocked-sparse       As above, from 4x4 blocks
Transposed expansion        As above, each tile sent column by column
Compress                    Compressed-row arrays of a dense matrix on cwr
=========================== ====================================================

A panel is 16 rows of one strip, which is four tiles side by side. A
slice owns whole strips, works down each strip panel by panel and emits
one tile row (256 bits) a cycle. The two slices behind a tile port work
side by side under common send strobes, so that each 512-bit beat joins
their rows for the same band, row and tile.

2 Size
======

``WINDOW_DEPTH`` sets the staging window of each slice, from 24 to 48
entries. It is a parameter of ``sfc_slice`` with no override at the
top. It was planned at 32 and is set to 24, the lower end of the range,
because every testbench run passes at 24 and the workload still moves
8,000 rows per 1,000 cycles (run B7). Below 32 the window's peak rate
halves, since a word loads only while 8 or fewer entries remain. The
fill path brings at most 4 entries a cycle, so the untransposed
workload does not see it. A transposed panel is scattered in one burst
after the previous panel has been sent, where the peak rate counts, so
transposed jobs move 4,490 tile rows per 1,000 cycles at 24 entries
against 4,840 at 32 (section 3.6).

The estimates of 27,000 cells a slice and 16,000 at the top, about
232,000 in all, are replaced by the planned sizes below, which follow
from synthesis of the RTL. The window was expected to move the size
most, but from 32 to 24 entries it gives back 441 cells, 0.7% of the
slice's standard-cell area (run S12). The slice holds 8,808 registers,
a quarter of its cells, because every port is registered next to its
pin and every unit of the 16-lane datapath is pipelined for 1 GHz.
The top is larger than its estimate because of its storage: the four
tile-port concentrators hold their 512-bit beats and compressed words,
the two NoC interfaces hold response words, and each slice has a link
register stage at the foot of the top channel (runs T1 to T3).

The sizes are given in the table below.

========== ============ ============ =====================
Level      Estimate     Planned      Synthesis (run)
========== ============ ============ =====================
Slice      27,000       37,600       37,549 (S12)
Top        16,000       42,300       42,236 (T19)
Cluster    232,000      343,100      342,628
========== ============ ============ =====================

The cluster figure is eight slices and the top. The slice's outline is
unchanged at 134.352 x 194.940 um: its cells at depth 24 occupy 27.8%
of it after routing (7,280 um2 of cells, run S12) and, with the
memories and taps, 47.6%, under the 48% of the utilization target. The
estimate from synthesis in the Lovcen-SFC floorplan, section 1.1, asks
two rows more at depth 24, which the die area's goal does not allow,
and the routed slice does not need.

3 Slice
=======

3.1 Ports
---------

Every slice port is registered inside the slice next to its pin. The
handshakes across the slice boundary are pushes against credits, so that
no handshake signal is used in the cycle that it arrives.

================== === ===== =================================================
Port               Dir Width Function
================== === ===== =================================================
clk                in  1     Core clock
rst                in  1     Synchronous reset, active high, from the top's
                             reset pipeline
cmd_valid          in  1     One word of a strip assignment
cmd_ready          out 1     Level, high when the slice holds fewer than two
                             strips and is out of reset
cmd_data           in  32    Strip assignment word
rd_valid           out 1     Push of one NoC read request
rd_credit          in  1     One request slot freed in the NoC interface
rd_addr            out 26    Beat address
fill_valid         in  1     One quarter of a response beat
fill_part          in  2     Which quarter, 0 for bits 127:0 of the beat
fill_data          in  128   Response data
fill_err           in  1     The response beat was an error
pnl_strobe         in  1     Send one tile row
pnl_add            out 7     Tile rows made ready in this cycle
out_valid          out 1     Tile row, OUT_LATENCY cycles after its strobe
out_data           out 256   Tile row, or a compressed word in bits 127:0
out_cw_valid       out 1     Push of one compressed word
out_cw_credit      in  1     One compressed word slot freed
out_cw_addr        out 28    Byte address bits 31:4 of the compressed word
out_cw_strb        out 16    Byte enables of the compressed word
out_cw_last        out 1     Last compressed word of the strip
stat_busy          out 1     The slice holds a strip
stat_done          out 1     One cycle when a strip has finished
stat_errors        out 16    Malformed entries of the strip, with stat_done
stat_noc_err       out 1     The strip saw a NoC error, with stat_done
stat_panel         out 1     One cycle when a panel's scatter has finished,
                             for every panel of every strip, compress
                             included
stat_scatter       out 8     Scatter cycles of that panel, saturated, with
                             stat_panel
scan_en            in  1     Scan shift enable
scan_in            in  3     Scan chain inputs
scan_out           out 3     Scan chain outputs
================== === ===== =================================================

A strip assignment (``strip_cmd_t`` of ``sfc_pkg``, 149 bits) arrives as
five words in consecutive cycles, with ``cmd_valid`` high on each. Word w
carries bits 32w+31:32w of the assignment, and bits 31:21 of word 4 are
zero. Its fields are listed below.

=========== ======= ===================================================
Field       Bits    Content
=========== ======= ===================================================
op          148:147 Operation code, as in JOB_OP
transpose   146     Transposed expansion
strip       145:136 Strip number within the job
bands       135:124 Bands of the strip
rowptr_addr 123:98  Beat address of the strip's row pointers
index_addr  97:72   Beat address of the strip's column indices
value_addr  71:46   Beat address of the strip's values
dense_addr  45:20   Beat address of the strip's first dense row, compress
dense_pitch 19:0    Dense pitch in beats, compress
=========== ======= ===================================================

Two assignments are at least one cycle apart, also when they go to
different slices.

The slice may push a read request while it holds a request credit. It
starts with RD_CREDITS credits and gains one for each ``rd_credit``
pulse. Compressed words work alike with CW_CREDITS and
``out_cw_credit``. The dispatcher pushes a strip only while it counts
fewer than two strips in the slice, counting pushes against
``stat_done`` pulses, and ``cmd_ready`` guards the slice's reset.

Responses reach a slice in the order of its requests. A response beat
arrives as four consecutive ``fill_valid`` cycles with ``fill_part`` 0 to
3. The slice records the kind of each request in order, so no tag
travels with the data. An error beat arrives with ``fill_err`` on all
four quarters and zero data.

3.2 Pipeline
------------

The units of a slice are listed in data-flow order.

=================== ==========================================================
Unit                Function
=================== ==========================================================
Descriptor          Holds the running and the queued strip, fetches row
                    pointers, walks them band by band and issues the
                    sequential index and value reads (and, for compress,
                    dense row reads) into reserved space
Row-pointer buffer  256 x 32 single-port memory behind a 48-entry staging
                    register that drains one pointer a cycle
Index, value banks  64 x 256 single-port memories, each a FIFO of 16-entry
                    words of its stream, reading one word ahead into an
                    output register
Staging window      WINDOW_DEPTH entries of column and value, filled a word
                    at a time, with a log shifter that presents 16 entries
                    from the read pointer
Segment advance     Counts the presented entries that belong to the current
                    pair-row and adds the count to the read pointer in the
                    same cycle
Prefix              16-lane parallel prefix over nonzero flags
Scatter crossbar    Sends each lane to its dense bank and half-word
Dense banks         16 two-port 32 x 46 register files holding four tiles
Read and unskew     Reads one pair-row every two cycles, undoes the skew and
                    sends its two tile rows on out_data
Compaction          For compress, places each tile row's nonzeros by the
                    prefix, merges them into 16-entry words and emits the
                    row pointers, indices and values as compressed words
=================== ==========================================================

3.3 Reads and reserved space
----------------------------

A slice asks for a beat only into space that is free for it. Row
pointers are read one beat (16 pointers) at a time, with up to three
beats outstanding, into a 48-entry staging register that drains into the
row-pointer buffer at one pointer a cycle. Index and value beats are
requested as the row pointers arrive, from entry 0 of the strip up to
the highest pointer drained so far, rounded up to whole beats. An index
beat holds 32 entries, and a value beat 32 values or, for a
blocked-sparse strip, two blocks. Either is asked for only while its
bank has two free words for each beat outstanding. At 20% density a
slice uses 3.2 entries of each stream a cycle, so a round trip of 100
cycles needs 20 words of each bank in flight, against 64 words held.
For compress, dense rows are read from ``dense_addr`` on, two beats a
row and one row every ``dense_pitch``, both counted in 64-byte beats.

The limits on a slice's reads are listed below.

=============================== ====== ====================================
Limit                           Value  Set by
=============================== ====== ====================================
Requests pushed, not credited   4      RD_CREDITS, the slice's request
                                       queue in the NoC interface
Cycles between two pushes       4      Fill path, one beat in four cycles
Beats outstanding               64     Record of request kinds
Row-pointer beats outstanding   3      Staging register, 16 entries a beat
Index or value words committed  64     Bank depth, two words a beat
=============================== ====== ====================================

Requests of the four kinds are taken in a fixed rotation among those
that have space. The spacing of pushes matches the rate at which the
fill path takes beats, so one slice's requests are spread among the
other slices' at the NoC port, where a response waits while its slice's
holding register is still feeding.

An error beat is taken as zeros, and the usual rules for malformed
entries then apply to it.

The index and value banks are single-port. A pending fill write (two
quarters make one 256-bit word) takes the port ahead of a read, and the
read waits one cycle. Because fill quarters come four in a row, a bank
sees at most two writes in four cycles.

3.4 Staging window and segment advance
--------------------------------------

The window holds the next WINDOW_DEPTH entries of the strip in order.
Its log shifter presents 16 entries from the read pointer, with a valid
flag for each lane that holds an entry of the current row. The segment
advance writes a panel row as two pair-rows: pair-row 0 holds tiles 0
and 1 (strip columns 0 to 31), pair-row 1 holds tiles 2 and 3 (columns
32 to 63).

Each row takes the entries from its start up to its end pointer, and
the next row starts at the highest pointer read so far. A row whose end
pointer lies below its start is empty and is counted once as malformed.

Pair-row 0 ends at the first entry whose column lies in the strip's
columns 32 to 63, or at the row's end. Its advance is the index of the
first presented lane that ends it, and 16 if there is none. A column
outside the strip never ends pair-row 0, so such an entry is taken by
the pair-row in progress and dropped, and a lower column after it can
still be written. For pair-row 1 the advance is the number of presented
lanes up to the row's end, so pair-row 1 ends only at the row's end. The
read pointer grows by the advance in the same cycle. A pair-row with
more than 16 entries takes a cycle for each 16. Every pair-row takes at
least one cycle, even when empty, so that it is written with zeros.
While the window holds fewer than 16 entries and fewer than the row's
remaining entries, the advance waits.

Lanes that the advance consumes are checked one cycle later. A lane is
written when its column lies in the strip and is above the highest
in-strip column of its row so far. Otherwise it is dropped and counted
as malformed. Pair-row 1 opens with a column from 32 up, so a lower
column after it is dropped by the same rule. The running maximum
restarts at each row, so one bad column never stalls the rest of the
strip. The strip's count of malformed entries on ``stat_errors``
saturates at 0xFFFF.

Blocked-sparse strips take one block a cycle from the index window and
one value word a cycle from the value bank. A block is written when its
column lies in the strip, is a multiple of four and is above the highest
block column written in its block row so far.

Every pair-row, every consumed block and every empty block row gives
one scatter beat (``scatter_beat_t`` of ``sfc_pkg``). A beat that writes
no lane has ``lane_en`` zero, and the first beat of a pair-row still
clears it.

3.5 Dense bank map
------------------

Element (r, c) of tile t, with r and c from 0 to 15, is held in bank
b = (c mod 16) XOR f(r), at address 16(t div 2) + r, in half t mod 2,
where f(r) = 4(r mod 4) + (r div 4). Half 0 is bits 15:0 of the word
and half 1 bits 31:16. Bits 45:32 are written as zero and never read.

A pair-row (row r of tiles 2u and 2u+1), a tile column and an aligned
4x4 block each touch every bank at most once, so pair-row writes,
pair-row reads, column reads and block writes never collide.

3.6 Scatter and the pair-row queue
----------------------------------

The 32 pair-rows of the banks form a queue in emission order, pair-row
k = 2r + u at address 16u + r. Scatter writes a pair-row only when the
queue has room for it. The first write of a pair-row is full, with
zeros in every element that no lane carries, and later writes go
through the write mask. When a pair-row ends, the slice adds two to
``pnl_add``, which may carry several pair-rows or block rows in one
cycle. Read and unskew frees a pair-row once both its tile rows
have been sent, so the next panel's pair-row can be written as soon as
the current one has been read.

Blocked-sparse expansion writes one block a cycle. A block row (rows
4i to 4i+3) takes eight pair-rows of queue room, and ``pnl_add`` grows
by 16 when it ends. A 16-bit presence map for each block row makes
absent blocks read as zero.

Transposed expansion writes the whole panel before any column is read
and adds 64 to ``pnl_add`` when the panel ends. The next panel waits
until all 64 columns have been sent, and is then scattered in one
burst. The rates of four transposed jobs, one a tile port, of two
strips of 40 bands each, with a NoC latency of 70 cycles, credit depths
of 64 and engines that are always ready, are given below (run B11, the
workload run with ``+transposed=1``). Untransposed, the same jobs move
8,000 tile rows per 1,000 cycles in every case.

===================================== ============ ===================== ==========
Jobs                                  Window depth Tile rows per 1,000   Share of
                                                   cycles                8,000
===================================== ============ ===================== ==========
Compressed rows, 20% density          24           4,490                 56%
Compressed rows, 20% density          32           4,840                 60%
Compressed rows, 20% density          48           4,915                 61%
Compressed rows, every row empty      24           4,917                 61%
Blocked-sparse, 20% of blocks         24           5,360                 67%
===================================== ============ ===================== ==========

Compress writes each dense row from ``fill_data``, eight elements a
quarter, through the write mask. Each quarter gives one dense beat with
``lane_en`` 0x00FF, and ``first`` is set on quarter 0 and ``last`` on
quarter 7 of each dense row.

3.7 Read, unskew and output
---------------------------

A send strobe asks for the next tile row in the band's order (beat
4r + t). Strobes for tiles 0 and 2 read a pair-row from all 16 banks;
strobes for tiles 1 and 3 take the second half of the same read. The
tile row appears on ``out_data`` exactly OUT_LATENCY (4) cycles after the
strobe is seen at the slice's pin, with ``out_valid``. The concentrator
sends strobes only against rows that ``pnl_add`` has reported.

3.8 Compaction
--------------

For compress the slice reads the panel back one tile row a cycle,
computes each lane's position from the prefix of nonzero flags, and
appends the nonzeros with their absolute columns to the row's run. Full
16-entry words of indices and of values are sent as two compressed
words each (128 bits, eight entries). At each row end the row pointer
(the strip's running entry count) is added to a four-pointer word. At
the strip's end, partial words are sent with byte enables, and the last
word carries ``out_cw_last``. The slice reports the strip done once its
last compressed word has been pushed.

Compaction stalls the panel reads while it has no compressed word
credit. A row ends on its tile 3, and the strip's last row carries both
row end and strip end. The concentrator forwards one word a cycle for
both slices of its pair, so a slice needs half a word a cycle, and four
credits cover that over the loop of about seven cycles through the
slice's pin registers, the concentrator and the slice link.

4 Top
=====

4.1 Units
---------

The top's units are listed below.

========================== =================================================
Unit                       Function
========================== =================================================
AHB-Lite registers         Register map, doorbell, hclk side of the
                           descriptor queue and of the completion queue
Descriptor queue           Asynchronous FIFO of four entries, hclk to clk
Completion queue           Asynchronous FIFO of four entries, clk to hclk
Dispatcher                 Splits jobs into strips, sends strip assignments,
                           tracks up to four jobs to completion, discards
                           orphaned completions
NoC interface 0, 1         Request rotation, response steering, holding
                           registers
Concentrator 0 to 3        Credits, tile requests, send strobes, beat
                           assembly, compressed word grouping
Compressed write           Merges compressed word groups into 64-byte
concentrator               writes and tracks write responses
Slice link 0 to 7          One register stage between a slice's pins and
                           the rest of the top
Reset pipeline             rst_n synchronizer and its pipeline to the units
========================== =================================================

4.2 Slice links
---------------

The hub sits 410 to 480 um from the far slices, which is more than the
transport that fits in one cycle beside the slice's pin budget. Every
signal between a slice and the hub therefore passes a register stage of
its own, the slice link, and so do the concentrator's strobes, credits
and row counts. Tile rows and compressed words go straight to the
concentrator above the slice's pair. The links stand in the top channel
over their slices' pins. A lower slice's link stands above its upper
neighbour's, and its wires cross that slice on M7.

The signals that each link registers are listed below.

================================ ===================== ===============
Signals                          Direction             Register loads
================================ ===================== ===============
rst, cmd\_, rd_credit, fill\_    Hub to slice          Every cycle
pnl_strobe, out_cw_credit        Concentrator to slice Every cycle
cmd_ready, rd_valid, rd_addr     Slice to hub          Every cycle
stat_done, stat_panel            Slice to hub          Every cycle
pnl_add                          Slice to concentrator Every cycle
stat_errors, stat_noc_err        Slice to hub          With stat_done
stat_scatter                     Slice to hub          With stat_panel
scan_in, scan_out                Ports to slice to     Every cycle
                                 ports
================================ ===================== ===============

The held status stays in the link until the slice's next report, and
the dispatcher reads it from there when it takes the event. The scan
stages are plain registers without reset, one on each chain's way into
the slice and one on its way out, so that the scan ports meet a
register in the top channel and not a lower slice's pin. The links
add a cycle each way to a slice's NoC round trip and to its request
credit loop. The concentrators' pin stage is the link's register, so the
links add nothing to the tile port latency. Section 5.2 gives the order
in which the slices and the top's units enter and leave reset.

4.3 NoC interfaces
------------------

NoC port 0 serves slices 0, 1, 3 and 4, and port 1 serves slices 2, 5,
6 and 7. Each slice has a request queue of RD_CREDITS entries in its
interface. The interface issues one request a cycle, taking the
requesting slices in rotation, and records each request's slice in a
queue of 128 entries, so no more than 128 requests are outstanding on a
port. At 20% density a port needs 0.87 beats a cycle, so a round trip of
100 cycles needs 87 requests outstanding. A response goes to its slice's
512-bit holding register, which feeds ``fill_`` through the slice's link
for four cycles. ``nocN_rsp_ready`` is low while the holding register of
the head response's slice is still feeding, so a holding register is
never written while full.

4.4 Concentrators
-----------------

Tile port k is fed by slices k and k+3 for k = 0 to 2, and port 3 by
slices 6 and 7. The lower-numbered slice of a pair carries strip 2j.
Each concentrator counts the rows that each slice has reported ready,
its credits and its held tile requests. It sends a strobe to both slices
together when both have a row ready (or only one slice is in the job's
last band of an odd strip count), a band is requested and a credit is
available, and registers the joined beat that returns.

Each slice's compressed words are stored in a queue of CW_CREDITS
entries and grouped by line. A word joins the open group when it lies
in the same 64-byte line as the group's last word and above it. A group
closes on a strip end, on the line's top word or after 16 cycles without
a word. A closed group is offered to the compressed write concentrator,
and once taken it leaves one word (128 bits) a cycle.

4.5 Compressed write concentrator
---------------------------------

The compressed write concentrator takes one group at a time, choosing
among the concentrators in rotation, and assembles it in the port
register as one write. Each write's job is recorded in order, and a
strip of a compress job counts as done when the response to its last
write (``cwr_last``) has arrived, not when the slice reports it. The job
completes when all its strips are done in that sense. A response with
``cwr_rsp_err`` marks the job's write error.

4.6 Dispatcher
--------------

The dispatcher takes jobs from the descriptor queue in order. For an
expand job on port k it sends strip 2j to the pair's lower slice and
strip 2j+1 to the upper slice, for j from 0, and tells the concentrator
the job's identifier, bands and strip count. For a compress job it sends
each strip to the next slice that holds fewer than two strips and is not
held by a running expand job. A slice reports rows of an expand strip on
``pnl_add`` only after the compressed words of an earlier compress strip
have all been pushed, so tile rows and compressed words never meet on
``out_data``.

Each slice has its own ``cmd_valid`` and ``cmd_data`` from the
dispatcher through its link. An assignment takes five cycles and is
followed by one idle cycle, so the dispatcher sends a strip at most every
six cycles, against at least 64 cycles of work in every strip.

The job table has JOB_SLOTS (four) entries, which sets the limit on jobs
started and not complete that the interface document states. Four
expand jobs, one a port, hold every slice, so the limit costs throughput
only where compress jobs follow each other behind running expand jobs.

The dispatcher keeps each job's sums of malformed entries, panels and
scatter cycles in its job table and nowhere else, and writes the
completion entry from the table when the job ends. A panel report
belongs to the oldest strip of its slice that still has panels to
report, because every strip reports exactly one panel for each band.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The clocks are listed below. SDC clock names equal the port names.

======= ============= =============== ================================
Clock   Function mode Shift mode      Uncertainty (hold, setup)
======= ============= =============== ================================
clk     1.000 ns      10.0 ns         5 ps, 30 ps
hclk    2.500 ns      10.0 ns         5 ps, 30 ps
======= ============= =============== ================================

The two clocks are asynchronous. Crossings use the two asynchronous
FIFOs, with Gray-coded pointers through two-flop synchronizers, and
synchronized reset status. Each crossing path is bounded by a maximum
delay of one core period.

5.2 Resets
----------

Control flops have a synchronous reset, because no ASAP7 scan flop has
an asynchronous one. Wide payload registers qualified by a valid bit,
such as the holding registers, queue words, beat and line registers and
the job table's sums, have no reset. ``hresetn`` is released on an
``hclk`` edge by the system, so it is a synchronous input that resets
the AHB side directly.

``rst_n`` passes a two-stage synchronizer and then the reset pipeline
(``u_reset_pipe``). Both edges of ``rst_n`` are sampled, because every
register behind the synchronizer takes its reset synchronously, so
``rst_n`` must be low across at least one rising ``clk`` edge. With
``test_mode`` high, ``rst_n`` also resets the pipeline directly, past
the synchronizer. The pipeline sets all its stages at the first edge
after the synchronizer asserts and releases them one level a cycle. Its
copies 0 to 7 go to the slice links, and a slice takes its
reset through two more registers, the link's and its own input stage.
Copies 8 to 19 go to the top's units and to the core status
synchronizer, and are released two cycles after the links' copies. The
top's units therefore leave reset in the same cycle as the slices'
logic, so no port opens and no slice report is taken while a slice is
still in reset. On assertion the units are reset two cycles before the
slices' logic, and a slice's last outputs reach only units that already
hold their reset.

The release order is listed below. Edge 1 is the first rising ``clk``
edge at which the synchronizer takes ``rst_n`` high, and each register
named is low after the edge given. In function mode the counts hold
for a reset of any length that spans a rising edge.

==== ==========================================================
Edge Released after this edge
==== ==========================================================
2    Synchronizer output
5    Pipeline copies 0 to 7, so each link takes its slice's
     outputs again from edge 6 on
6    Reset pins of the slices
7    Slices' input reset stage, pipeline copies 8 to 19 (units,
     status synchronizer, core reset handshake)
8    Core reset request and the core's halves of both queues,
     when the AHB side has acknowledged the reset by then
==== ==========================================================

The units and the slices run from edge 8 on. On assertion, with edge 1
the first rising edge after ``rst_n`` falls, the synchronizer asserts
after edge 2, every copy is set after edge 3, the units and the slices'
reset pins after edge 4, and the slices' logic after edge 5. The interface document gives what the ports show at
these edges.

Each half of each queue is cleared by its own domain's reset and by the
other domain's reset status synchronized into it. The two resets cross
in a four-phase handshake, one for each domain
(``sfc_reset_handshake``). A domain's reset raises its request and
holds that domain's halves of both queues empty. Until the acknowledge
of the request, the pointers that those halves publish hold their
values, so the other domain takes the request before either pointer
moves, at any phase and ratio of the clocks and with either
synchronizer resolving late. The other domain
synchronizes the request, which clears its own halves and the pointers
that they publish, and returns a register of it as the acknowledge.
The hold and the request fall once the domain's reset has ended and
the acknowledge is high, and a request rises only once the acknowledge
of the one before has fallen. A half therefore leaves reset only after
the other side has cleared the pointer that it publishes, for a reset
of any length and at any ratio of the clocks. The dispatcher reads the
descriptor queue only when both halves are out of reset. An
acknowledge is cleared by the reset of the domain that sends it, which
only delays the other side and gives both handshakes a known state
when both resets are applied.

The core's reset request (``u_core_handshake``) is raised by copy 19
and reaches the hclk side through a synchronizer
(``u_core_status_sync``) that is not reset. The AHB side thus sees the
core out of reset only once the slices are and the handshake has
ended, and an AHB reset alone never looks like the core leaving reset,
which would set IRQ_STATUS bit 2 and resend the credit depths. After a
core reset the AHB side resends all four credit depths before it
accepts a doorbell.

The AHB side's reset request (``ahb_ready`` of ``u_ahb_handshake``,
low while requested) reaches the clk side through two flops
(``u_ahb_status_sync``). While the AHB side holds its halves, STATUS
bit 3 is set and a CREDIT_DEPTHn write waits for the resend. While the
clk side sees the AHB reset,
the dispatcher takes nothing from the descriptor queue and marks every
job then running as orphaned. An orphaned job runs to its end, but its
completion entry is discarded. The concentrators keep their credit
depths and counts through an AHB reset alone.

5.3 Modes
---------

The modes are ``func`` (scan_en 0, test_mode 0) and ``shift`` (scan_en 1,
test_mode 1). Clock gates are ICGx1 cells behind a wrapper, one a unit
enable plus those that synthesis infers, with their test enable tied to
``scan_en``. No chain is longer than 4,000 flops, and no chain ends on a
synchronizer's first stage. The slice's 8,960 flops take three chains,
and each of the 24 chains through the slices holds one slice chain
between two link stages, so it is two flops longer than the slice's
chain. The top's own 19,410 clk flops, with a 10% margin, take six
chains of about 3,240 flops, and its 1,380 hclk flops take one. The
link stages belong to no chain of the top's own. The chains' ports
are listed in the interface document.

6 Budgets
=========

6.1 Tile port latency
---------------------

The latency from a tile request accepted at the port to the first beat
at the port is given below for the far slice of a pair, with the band
converted and credits available.

============================================== ======
Stage                                          Cycles
============================================== ======
Port input register and concentrator strobe    2
Slice link register, over an upper slice       1
Slice input register                           1
Dense bank read and read register              2
Unskew and slice output register               1
Transport and concentrator output register     1
Total, against 14                              8
============================================== ======

The strobes of both slices of a pair pass the same stages, so their rows
return in the same cycle. The rows of the lower slice cross its upper
neighbour (about 230 um) to the concentrator within one cycle, so the
return path needs no stage of its own, and six cycles of the budget stay
unused.

6.2 NoC bandwidth
-----------------

At 20% density the eight slices need 8 x 16 x 0.2 x 4 = 102.4 bytes a
cycle of indices and values, and 8 x 17 x 4 / 64 = 8.5 bytes a cycle of
row pointers. That is 1.73 beats a cycle against the two ports' 2.0. A
slice needs 0.217 beats a cycle, and its fill path takes 0.25, a margin
of 15%. The rate of 8,000 tile rows per 1,000 cycles holds with every
strip at most 20% dense. A pair runs at the rate of its denser strip,
because the two slices of a pair work under common strobes.

Each row-pointer beat serves one panel, that is 64 cycles of output.
A staging slot comes free about 26 cycles after the round trip (four
fill cycles, 16 cycles of drain and the register stages). With the link
and pin stages, a NoC latency of 100 cycles gives a round trip of about
116 cycles at the slice. Three beats outstanding keep the row-pointer
buffer ahead for a round trip of up to 3 x 64 - 26 = 166 cycles, which
is more than the 147 cycles at which a port's 128 outstanding requests
run out at 0.87 beats a cycle. Two beats would cover only 102 cycles. A
fourth beat would only fetch pointers earlier, into fill slots that the
index and value beats need at the start of a strip.

6.3 IR drop
-----------

The drops of a slice and of the top add, so the 2% limit is shared out
as 0.5% for a slice and 1.4% for the top. Macro power is taken as 2 mW
for each 64x256, 0.5 mW for each 256x32 and 0.3 mW for each 32x46
memory, 9.3 mW a slice.
