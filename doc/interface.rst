.. ------------------------------------------------------------------
.. interface.rst  Ports, registers and transfer rules of Lovcen-SFC
.. ------------------------------------------------------------------

==========================
Lovcen-SFC interface
==========================

1 Overview
==========

Lovcen-SFC is reached through six interfaces. Software programs jobs over
AHB-Lite, the converter reads operands over two NoC read ports, delivers
dense tiles on four tile ports and writes compressed arrays on one write
port. All ports except AHB-Lite are synchronous to ``clk``. Bus widths and
field positions below are binding for verification. Byte addresses are
32 bits wide. NoC and write addresses are beat addresses, which are byte
address bits 31:6.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

============== === ===== =============================================
Port           Dir Width Function
============== === ===== =============================================
clk            in  1     Core clock, 1.0 GHz
rst_n          in  1     Core reset, active low, asynchronous to clk
hclk           in  1     AHB-Lite clock, 400 MHz, asynchronous to clk
hresetn        in  1     AHB-Lite reset, active low, synchronous to hclk
scan_en        in  1     Scan shift enable
test_mode      in  1     Test mode, lets rst_n reset past its synchronizer
scan_in        in  31    Scan chain inputs
scan_out       out 31    Scan chain outputs
============== === ===== =============================================

The scan chains are listed below. Every chain shifts on the clock named
in the table, and none holds more than 4,000 flops.

========== ==================================== =======
Chains     Content                              Clock
========== ==================================== =======
0 to 23    Slice i chain j, with j = c - 3i     clk
24 to 29   The top's own ``clk`` flops          clk
30         The top's ``hclk`` flops             hclk
========== ==================================== =======

A chain c through a slice passes one plain register of the top before
the slice chain and one after it, so it is two flops longer than the
slice chain, and its first bit leaves ``scan_out[c]`` two shift cycles
later than the slice chain alone would give. Neither register inverts.

2.2 AHB-Lite slave
------------------

The AHB-Lite slave follows the AMBA 3 AHB-Lite protocol with these ports.

============== === ===== =============================================
Port           Dir Width Function
============== === ===== =============================================
hsel           in  1     Slave select
haddr          in  32    Address, bits 11:2 decoded
htrans         in  2     Transfer type
hwrite         in  1     Write
hsize          in  3     Transfer size, only 32-bit transfers are legal
hburst         in  3     Burst type, not used
hprot          in  4     Protection, not used
hwdata         in  32    Write data
hready         in  1     Previous transfer complete
hreadyout      out 1     Transfer done
hresp          out 1     Error response
hrdata         out 32    Read data
irq            out 1     Interrupt, level, active high
============== === ===== =============================================

Every OKAY transfer completes with no wait state, except a write to a
CREDIT_DEPTHn register, which takes one because its response depends on
the written value. An ERROR response takes the usual two cycles. A
refused CREDIT_DEPTHn write takes its wait state and then the two ERROR
cycles. A
transfer with ``hsize`` other than word, or to an offset that the
register map does not list, gets an ERROR response and has no effect. A
write to a read-only register gets an OKAY response and has no effect,
and DOORBELL reads as zero.

2.3 NoC read ports
------------------

Two identical NoC read ports (``noc0_`` and ``noc1_``) carry single-beat
reads of 64 bytes.

================= === ===== ==========================================
Port              Dir Width Function
================= === ===== ==========================================
noc0_req_valid    out 1     Request valid
noc0_req_ready    in  1     Request accepted when both are high
noc0_req_addr     out 26    Beat address
noc0_rsp_valid    in  1     Response valid
noc0_rsp_ready    out 1     Response accepted when both are high
noc0_rsp_data     in  512   Read data, byte 0 in bits 7:0
noc0_rsp_err      in  1     Error response, data is not used
================= === ===== ==========================================

A request's valid stays high, with its payload unchanged, until
accepted. The router must return a port's responses in request order.
The converter holds ``noc0_rsp_ready`` low while the slice that the head response
belongs to is still taking its previous beat, so responses may arrive
back to back at any latency. Each port keeps up to 128 requests
outstanding. Full throughput needs a round trip of 100 cycles or less.

2.4 Tile output ports
---------------------

Four identical tile ports (``tile0_`` to ``tile3_``) deliver dense tiles.

================= === ===== ==========================================
Port              Dir Width Function
================= === ===== ==========================================
tile0_req_valid   in  1     Request for the port's next band
tile0_req_ready   out 1     Request accepted when both are high
tile0_valid       out 1     Beat valid, one beat a credit
tile0_data        out 512   Beat, low strip in bits 255:0
tile0_last        out 1     Last beat of a band
tile0_tag         out 16    Job identifier in bits 15:12, band number in 11:0
tile0_credit      in  1     One beat of engine buffer freed
================= === ===== ==========================================

2.5 Compressed write port
-------------------------

The compressed write port carries the arrays that compress jobs produce.

================= === ===== ==========================================
Port              Dir Width Function
================= === ===== ==========================================
cwr_valid         out 1     Write valid
cwr_ready         in  1     Write accepted when both are high
cwr_addr          out 26    Beat address
cwr_data          out 512   Write data, byte 0 in bits 7:0
cwr_strb          out 64    Byte enables
cwr_last          out 1     Last write of a strip
cwr_rsp_valid     in  1     Write response, one for each write, in order
cwr_rsp_err       in  1     Write failed
================= === ===== ==========================================

A write's valid stays high, with its payload unchanged, until accepted.

3 Registers
===========

The registers are 32 bits wide and sit at the offsets below. Fields not
listed read as zero and ignore writes. RW registers reset to zero unless
the table says otherwise.

====== =============== ==== ===================================================
Offset Name            Type Fields
====== =============== ==== ===================================================
0x000  ID              RO   0x5FC0_0100
0x004  CTRL            RW   bit 0 interrupt on job done, bit 1 interrupt on error
0x008  STATUS          RO   bit 0 bits 11:8 not zero, bit 1 descriptor queue
                            full, bit 2 core in reset, bit 3 credit depths not
                            yet written or resend pending, bit 4 jobs from
                            before an AHB reset still running, bits 11:8 jobs
                            accepted whose completion has not yet entered the
                            completion queue, saturated at 15
0x00C  IRQ_STATUS      W1C  bit 0 job done, bit 1 job error, bit 2 core reset
                            seen
0x010  JOB_OP          RW   bits 1:0 operation, bit 2 transposed, bits 5:4 tile
                            port, bits 11:8 job identifier
0x014  JOB_SHAPE       RW   bits 11:0 bands a strip, bits 25:16 strips
0x018  ROWPTR_BASE     RW   byte address of strip 0's row pointers, bits 5:0 zero
0x01C  ROWPTR_STRIDE   RW   bytes between strips' row pointers, bits 5:0 zero
0x020  INDEX_BASE      RW   byte address of strip 0's column indices
0x024  INDEX_STRIDE    RW   bytes between strips' column indices
0x028  VALUE_BASE      RW   byte address of strip 0's values
0x02C  VALUE_STRIDE    RW   bytes between strips' values
0x030  DENSE_BASE      RW   byte address of the dense matrix, compress only
0x034  DENSE_PITCH     RW   bytes between dense rows, compress only
0x038  DOORBELL        WO   any write submits the staged job
0x040  CREDIT_DEPTH0   RW   bits 7:0 tile port 0 buffer depth in beats, reset 32
0x044  CREDIT_DEPTH1   RW   as CREDIT_DEPTH0 for port 1
0x048  CREDIT_DEPTH2   RW   as CREDIT_DEPTH0 for port 2
0x04C  CREDIT_DEPTH3   RW   as CREDIT_DEPTH0 for port 3
0x050  DONE_COUNT      RO   completions taken from DONE_JOB since the AHB reset
0x054  DONE_JOB        RW   oldest completion not yet taken: bits 3:0 job
                            identifier, bit 8 error (any of bits 9 to 11),
                            bit 9 NoC error, bit 10 write error, bit 11
                            malformed entries seen, bit 31 valid; any write
                            takes the completion
0x058  DONE_ERRORS     RO   malformed entries dropped by that job, saturated
0x05C  DONE_PANELS     RO   panels scattered by that job, saturated
0x060  DONE_SCATTER    RO   bits 15:0 scatter cycles summed over the job's
                            panels and divided by 16, bits 23:16 longest
                            panel's scatter cycles, each saturated
====== =============== ==== ===================================================

Bases, strides and DENSE_PITCH must be multiples of 64 bytes, and bits
5:0 of those registers read as zero. DENSE_PITCH bits 31:26 must be
zero. Operation codes are 0 for expansion of compressed rows, 1 for
expansion of blocked-sparse strips and 2 for compress. The transposed bit
applies to both expansions and is ignored by compress, as is the tile
port. The doorbell refuses operation code 3, zero strips, zero bands and
a DENSE_PITCH with bits 31:26 set, with an ERROR response.

4 Jobs
======

4.1 Submission
--------------

Software writes the staging registers and then DOORBELL. The write to
DOORBELL gets an OKAY response and queues the job when the descriptor
queue has room, the core is out of reset, STATUS bits 3 and 4 are clear
and the job's fields are legal. Otherwise it gets an ERROR response, and
nothing is queued. The descriptor queue holds four entries. Staging
registers may be rewritten as soon as the doorbell write has completed,
because the job is copied into the queue.

After every AHB reset, software writes all four CREDIT_DEPTHn registers
before the first job, and STATUS bit 3 stays set until it has. A write
to a CREDIT_DEPTHn register sends a configuration entry through the same
queue. When the queue is full, or bits 7:0 of the written value are
zero, the write gets an ERROR response and the register keeps its old
value. The dispatcher
takes a configuration entry in queue order, after every job queued
before it has started. The new depth then takes effect at the start of
the port's next band, and the credit count moves by the difference
between the new and the old depth, so it may stay below zero until
credits return.

4.2 Order and concurrency
-------------------------

Jobs start in submission order. An expand job holds its tile port's two
slices until its last band has left the port, so a later expand job on
the same port waits, while expand jobs on other ports run side by side. A
compress job takes idle slices strip by strip, and the job behind it
starts only when every strip of it has been assigned. The order in which
jobs finish is free, and software tells them apart by the identifier.

At most four jobs are started and not complete. A fifth job waits in the
descriptor queue, and the jobs behind it wait too, until one of the four
completes. The dispatcher holds one job taken from the descriptor queue
besides the queue's four entries. A finished job that waits for room in the completion queue
keeps its place among the four.

4.3 Completion
--------------

A job completes when its last tile beat has been sent or, for compress,
when the responses to all its writes, the last write of each strip
included, have arrived. Completions wait in a queue of four entries.
DONE_JOB and the registers after it show the oldest completion, and a
write to DONE_JOB takes it, which increments DONE_COUNT and shows the
next. When the queue is full, a finished job waits in the core until
there is room. IRQ_STATUS bit 0 is set when a completion enters the
queue, and bit 1 too if the job saw an error. Where a set and a clearing
write meet in one cycle, the set wins. ``irq`` is high while any
IRQ_STATUS bit is set whose enable in CTRL is set. IRQ_STATUS bit 2 has
no enable and is always visible.

Completions of jobs submitted before an AHB reset are never reported.
STATUS bit 4 shows that such jobs are still running, and doorbells are
refused until they have finished, so that no tag of an old job can be
taken for a new one.

5 Operand formats
=================

5.1 Strips
----------

A matrix is stored as strips of 64 columns. Strip s covers columns 64s
to 64s+63 and has arrays of its own at BASE + s x STRIDE for row
pointers, column indices and values.

=============== ============ ==================================================
Array           Element      Content
=============== ============ ==================================================
Row pointers    32 bits      entry 0 and one entry after each row, as entry
                             indices into the strip's own index array
Column indices  16 bits      absolute column of each entry, rows in order
Values          16 bits      one element for each entry
=============== ============ ==================================================

Each strip holds 16 x bands rows. The entries of row r are those from
row pointer r up to, but not including, row pointer r+1. Entry 0 of the
index and value arrays is entry 0 of the strip, so the first row pointer
is normally zero. The slice reads each strip's entries once, in order.
Entries before the first row pointer, and between one row's end and the
next row's start pointer, are skipped. A row ends at its end pointer,
and a row whose end pointer lies below the position already reached is
empty and counted once as malformed.

5.2 Blocked-sparse strips
-------------------------

A blocked-sparse strip has one row pointer for each block row of four
rows, a column index for each 4x4 block that holds the absolute column
of its first column, and 16 values for each block in row-major order.
Value entry 16n is the first element of block n.

5.3 Malformed entries
---------------------

An entry is dropped and counted when its column is outside the strip or
not above the highest in-strip column that its row has had so far. A
block is dropped and counted when its column is outside the strip, not a
multiple of four or not above the highest block column written in its
block row so far. The job still delivers every panel, and DONE_JOB bit
11 is set. A slice counts up to 65,535 malformed entries a strip.

5.4 Dense layout for compress
-----------------------------

Row r of the dense matrix starts at DENSE_BASE + r x DENSE_PITCH, and
strip s of that row is the 128 bytes at offset 128s, element c at byte
2c. Compress drops an element when its bits under the mask 0x7FFF are
zero, so a BF16 zero of either sign is dropped. A job does not say which
format it holds, and the FP8 mask 0x7F7F would drop small BF16 values
(0x0080 is 2 to the power -126), so an FP8 pair is dropped only when it
is 0x0000 or 0x8000. The FP8 zero pairs 0x0080 and 0x8080 are kept as
entries and expand back unchanged.

5.5 Compress output
-------------------

Compress writes strip s's row pointers, column indices and values at the
same addresses that an expand job would read them from, with the first
row pointer zero. Writes cover only the bytes written, through
``cwr_strb``. The last write of a strip has ``cwr_last`` set.

6 Tile ports
============

6.1 Bands and beats
-------------------

A job on tile port k delivers its strips in pairs, strip 2j and 2j+1,
band by band, pair after pair. Each ``tileK_req`` handshake asks for the
next band. A band is 64 beats, and beat 4r + t holds row r of tile t,
with strip 2j in bits 255:0 and strip 2j+1 in bits 511:256. Element c of
a tile row is in bits 16c+15:16c of its half. A transposed job sends
column r of tile t in beat 4r + t, element c of the column, row c of
the tile, in bits 16c+15:16c of its half. When a job has an odd number of
strips, the high half of every band of the last strip pair is zero.
``tileK_last`` marks beat 63, and ``tileK_tag`` carries the job
identifier and the band's number on this port within the job, counting
from zero and wrapping at 4,096.

6.2 Credits and latency
-----------------------

The port holds a credit count that starts at CREDIT_DEPTHk, spends one
credit for each beat and gains one credit for each cycle in which
``tileK_credit`` is high, and never passes CREDIT_DEPTHk. No beat is
sent at zero credits. Requests may be made ahead of the engine's need,
and up to four are held. A held request is released at the send strobe
of its band's last beat, about six cycles before that beat leaves the
port, and ``tileK_req_ready`` is high, from the next cycle, whenever
fewer than four are held. With the
band converted and credits available, the first beat of a band leaves
the port at most 14 cycles after the request handshake.

Bands without a request wait in the slices, which then stop converting
once their dense banks are full. Beats of one band may have gaps.

7 Resets
========

7.1 Core reset
--------------

A core reset alone (``rst_n`` low) drops running and queued jobs and
their completions and empties both queues. The registers stay readable
and writable over AHB-Lite throughout. STATUS bit 2 is set while the
reset lasts, and IRQ_STATUS bit 2 is set when the AHB side sees the core
leave reset, which includes every power-on, whichever reset is released
first.
The NoC router and the engines must be reset with ``rst_n``, since
responses and credits in flight are lost.

The ports' behaviour is listed below by ``clk`` edge. After ``rst_n``
falls, edge 1 is the next rising edge. The outputs hold the values of
the second column after edge 4, and inputs are ignored at edge 4 and
later, so a beat sent or a request taken at edges 1 to 4 belongs to the
traffic that the reset drops. After ``rst_n`` rises, edge 1 is the first
rising edge at which ``rst_n`` is taken high, which can be one edge
later when ``rst_n`` rises within a setup time of an edge. These counts
hold for a reset of any length that spans a rising edge, and ``rst_n``
must be low across at least one rising edge to be seen. For a pulse
that spans a single edge, edge 1 after the rise is edge 2 after the
fall.

================= ==================== =======================================
Port              In reset             After ``rst_n`` rises
================= ==================== =======================================
tileK_req_ready   Low                  High after edge 8, so the first
                                       request is taken at edge 9
tileK_credit      Ignored              Counted when high at edge 8 or later
tileK_valid       Low                  Low until a job's first beat
nocN_req_valid    Low                  Low until a job's first read
nocN_rsp_ready    Low                  Low until the port presents its first
                                       request
cwr_valid         Low                  Low until a compress job's first write
cwr_rsp_valid     Ignored              Taken when high at edge 8 or later,
                                       and must answer a write
================= ==================== =======================================

The AHB side sees the core enter reset, and sets STATUS bit 2, at the
second ``hclk`` rising edge after ``clk`` edge 4, or the third where its
synchronizer resolves late. A doorbell accepted after ``rst_n`` falls
and before then may be dropped or run. Every job accepted before
``rst_n`` falls is dropped. At the next ``hclk`` edge the AHB side
acknowledges the reset. The core's halves of both queues stay empty
until ``clk`` edge 8 after ``rst_n`` rises or the third ``clk`` edge
after the acknowledge, the fourth where its synchronizer resolves late,
whichever comes later. A core reset that comes before the AHB side has
seen the end of the one before it is acknowledged only after that.
STATUS bit 2 clears at the second ``hclk`` rising edge after the
core's halves leave reset, or the third. The AHB side then sends every CREDIT_DEPTHn again as a
configuration entry, ahead of any software write, port 0 first and one
at each following ``hclk`` edge that is not the wait state of a
CREDIT_DEPTHn write. STATUS bit 3 stays set until the last of them has
been sent, and until all four depths have been written since the last
AHB reset. A DOORBELL write gets an ERROR response while STATUS bit 2 or
bit 3 is set. A CREDIT_DEPTHn write during the core reset or the resend
updates the register and is carried by the resend. These counts hold at
any ``hclk`` frequency up to 400 MHz.

7.2 AHB reset
-------------

An AHB reset alone (``hresetn`` low) returns every register to its reset
value at the first ``hclk`` edge at which ``hresetn`` is low, and empties
both queues. The core's copies of the credit depths are kept until
software writes CREDIT_DEPTHn again, so that a running port never sees
its depth change. The NoC, tile and write ports keep running. Jobs
that the dispatcher has taken, the one that it holds included, finish
and deliver their data, but their completions are not reported (STATUS
bit 4). Jobs still in the descriptor queue are dropped. The core takes
no job or configuration entry from the time it sees the AHB reset, two
``clk`` edges after the first ``hclk`` edge of it (three where its
synchronizer resolves late). At the next ``clk`` edge the core acknowledges the
reset. The AHB side's halves of both queues stay empty, and STATUS bit
3 stays set, until the first ``hclk`` edge at which ``hresetn`` is high
and the acknowledge has passed its synchronizer, which is the third
``hclk`` edge after the acknowledge or the fourth. At 400 MHz a reset
low at one ``hclk`` edge thus ends for the queues at the third to fifth
``hclk`` edge after that edge. The core takes entries again two or
three ``clk`` edges later. A CREDIT_DEPTHn write while the AHB side's
halves are held updates the register and is sent when the hold ends.

A job runs as an orphan when the dispatcher has taken it before the
core sees the reset, and is dropped otherwise. A job whose DOORBELL
write completed at the last ``hclk`` edge before the first edge of the
reset may be either, even with the dispatcher free.

A transfer in the first ``hclk`` cycle after ``hresetn`` rises is
accepted, and a DOORBELL there gets an ERROR response because the credit
depths have not been written.
