.. ------------------------------------------------------------------
.. design_review.rst  Review findings against the plan
.. ------------------------------------------------------------------

============================
Lovcen-SFC design review
============================

1 Scope
=======

The architecture plan was reviewed against the requirements before any
design work, by working concrete cases through it. A second review of the
plan followed with six more cases (R1 to R6). The specification changed
the plan's slice handshakes, completion and reset rules, and those
changes were reviewed in the same way before the RTL was integrated (S1
to S11). The later changes (point-to-point assignments, slice links,
smaller queues, three chains a slice, three row-pointer beats) were
reviewed again (L1 to L7). Every finding is listed below with the fix that the
specification now carries and the testbench run or layout run that
covers it. Run names are those of the testbench's test plan.

2 Findings
==========

The findings of both reviews are listed below. Severity is high where the
case loses or corrupts data, or hangs, and medium where it costs
throughput, margin or an estimate.

==== ======== ================================== ================================== ==============================
Id   Severity Failing case                       Fix                                Covered by
==== ======== ================================== ================================== ==============================
D1   high     4-beat reads held a NoC port's     Single-beat reads, in-order        Run workload (two jobs a NoC
              response channel for 13 cycles,    responses, rotation among          port, random latency),
              so a port moved 0.29 to 0.48 of    requesting slices                  FIGURE rows_per_kcycle
              the 0.87 beats a cycle needed
D2   high     A pair-row of 17 entries in        One cycle for each 16 entries of   Run edge (pair-rows of 16, 17,
              columns 0 to 31 either zeroed the  a pair-row, the first write full   32 entries, a dense panel)
              first 16 or wrote the 17th into    and later ones masked
              tile 3
D3   high     A 4-beat row-pointer read gave 64  One beat at a time into a staging  Run edge (tall strip with
              pointers in 16 cycles into a       register that drains one pointer   empty bands)
              buffer that takes 16               a cycle
D4   medium   Handing the port to the partner    Both slices of a pair stream in    Runs workload and credits
              slice left 7 idle cycles in 32     lockstep under common strobes
D5   medium   A 4-cycle window refill made a     Index and value banks read one     Run workload, scatter cycles
              20% panel's scatter take 50 to 55  word ahead                         from DONE_SCATTER
              of its 64 cycles
D6   high     An AHB reset alone left stale      Each FIFO half reset by both       Run ahb_reset
              FIFO entries, so jobs 2 to 4 ran   domains' resets, read only when
              again                              both are out of reset
D7   high     An AHB reset alone returned a      Credit depths held in the clk      Run ahb_reset
              running port's credit depth to     domain under rst_n alone
              its reset value, and the port
              stalled
D8   high     With hresetn through a             hresetn is a synchronous hclk      Runs ahb_reset and core_reset
              synchronizer, a write in the first input of the AHB logic
              cycle after release was lost
D9   high     The top channel held 1,575 tracks  256-bit slice outputs, 128-bit     Run T24: the router leaves no
              against 2,837 wires                compressed words, a 50 um channel  marker; own check at 67.0% of
                                                                                    the free tracks
D10  medium   Slices 0 to 2's clock crossed      Those clocks run along the band    Run T24: clock slew within its
              200 um of unbuffered M7, 85 to     channel with buffers               limits at every corner; data
              140 ps of slew against 80                                             slew misses (212 pins)
D11  medium   The top's registers alone come to  Top estimate raised to about       First synthesis, runs table
              about 14,000 cells                 19,000, settled by synthesis
D12  medium   A column of 64 or more left the    The entry is dropped and counted   Run malformed
              read pointer stuck and zeroed the
              rest of the strip
R1   high     A lone requesting slice waited     Rotation among requesting slices,  Run noc (one-strip compress,
              forever under the one-in-four      rsp_ready low while the head       responses back to back after a
              rule, and spacing requests let     response's holding register is     long delay)
              bunched responses overwrite a      still feeding
              holding register
R2   high     After column 70 in row {3, 70},    Pair-row 1 ends only at the row's  Run malformed ({3, 70} then
              every later row of the strip came  end, and order is checked against  {5}, and {40, 5, 6})
              out as zeros, and in {40, 5, 6}    the row's highest in-strip column
              the 6 landed at column 38
R3   high     A core reset alone dropped a       The AHB side resends every credit  Run core_reset (depth 16 set
              programmed credit depth of 16      depth after a core reset, and      before the reset)
              while the register still showed    refuses doorbells until then
              it, so 64 beats could go into 16
              places
R4   medium   One outstanding row-pointer beat   Three row-pointer beats            Run workload (latency up to
              and 16 cycles of drain limit the   outstanding into a 48-entry        100 cycles)
              round trip to 48 cycles, and 100   staging register, full rate up to
              cycles gives 4.4 rows a cycle      about 140 cycles of round trip
R5   high     A compress job was reported done   Completion only after the last     Run compress (responses held
              from the slices while its writes   write response, with the write     80 cycles)
              were still unanswered, and a       error in the job's status
              write error was never reported
R6   high     After an AHB reset alone, an old   Jobs running at the AHB reset are  Run ahb_reset
              job's completion was taken for a   marked orphaned in the clk domain
              new job's with the same number     and their completions discarded
S1   high     A 64-entry NoC order queue allows  Order queue of 128 entries         Run workload (latency up to
              64 requests outstanding, which at                                     100 cycles)
              0.87 beats a cycle covers only 74
              cycles of round trip
S2   high     In row {70, 5} the out-of-strip 70 Pair-row 0 ends only at an         Run malformed ({70, 5})
              ended pair-row 0, so the good 5    in-strip column of the upper
              was taken by pair-row 1 and        half or at the row's end
              dropped
S3   high     A strip counted as done when its   A strip is done on the response    Run compress (cwr_ready held
              last word was pushed, so with      to its last write                  low, responses held back)
              cwr_ready held low the job
              completed before its last write
S4   high     An AHB reset then a core reset     Doorbells refused after an AHB     Run ahb_reset
              resent the register's reset depth  reset until all four depths are
              of 32 to a port whose engine holds written
              16
S5   high     After an AHB reset an orphaned     STATUS bit 4 shows orphans, and    Run ahb_reset
              job's bands could be taken for a   doorbells are refused while they
              resubmitted job with the same tag  run
S6   high     Raising a credit depth never took  The count moves by the depth's     Run credits
              effect, since the count is capped  change, and a depth of zero is
              at the old depth, and a depth of   refused
              zero hung the port
S7   high     An empty pair-row 1 was never      Every pair-row takes at least one  Run edge
              written and kept the previous      cycle with a full first write
              panel's data
S8   medium   Tag, scatter sum, jobs in flight,  Each field's wrap or saturation is Runs csr (refused jobs), edge
              dense pitch and error counts were  stated, and out-of-range jobs are  (longest panel at 255) and
              narrower than the largest job      refused                            malformed (a strip at 65,535,
                                                                                    a job at 66,159); the band
                                                                                    wrap and the scatter sum
                                                                                    saturation are not run
S9   medium   Row-pointer slots free 26 cycles   Round trip limit stated as 100     Run workload
              after the round trip, so 110       cycles
              cycles fell behind
S10  medium   A depth write waited behind a job  Depth entries are taken in queue   Run credits (B9): port 1 holds
              that waited for its port, unlike   order, and the interface says so   32 beats while the entry
              the stated next-band rule                                             waits, and at most 8 once the
                                                                                    job ahead has started
S11  medium   A completion overwrote DONE_*      Completion queue shown in DONE_*,  Runs csr and compress
              while software read them           taken by a write to DONE_JOB
L1   medium   The top channel was sized for a    The channel takes 43 rows of the   Run T19: the router leaves no
              149-bit broadcast; point to point  slice height, 75.6 um in all, at   marker, with less global-route
              commands make 2,052 wires, which   an unchanged die                   capacity over the lower link
              need about 76 um                                                      box's last rows; own check at
                                                                                    65.2% of the free tracks
L2   high     A short core reset lets a slice's  The units' reset copies release    Run core_reset: a one-edge
              last push cross its link into a    two cycles after the links', with  reset with every port busy,
              top already out of reset           the slices' logic, so a slice's    no stale read, beat, write or
                                                 last outputs meet units held in    completion after it
                                                 reset
L3   high     Ports open before the slices       Ports, queues and the AHB side's   Run core_reset: every port
              behind them leave reset            core status leave reset with the   judged by edge, a tile request
                                                 slices' logic, and doorbells are   taken exactly at edge 9
                                                 refused until the depths are
                                                 resent
L4   medium   Index and value words alternate,   None: the specification sets no    Run compress (B9): 69.8 strip
              so compressed writes carry at most compress rate, and the 8,000 rows  rows a kcycle against the
              32 bytes and compress runs at a    a kcycle apply to expansion        1,000 that the NoC reads
              fraction of its read rate                                             allow, and 15.9 bytes a write
L5   medium   Four job slots leave a port idle   None in the design: jobs start in  Run expand (B9): 2,184.5 rows
              behind a job that waits for its    submission order by the interface, a kcycle for eight jobs queued
              own port                           and one job a port meets 8,000     two a port in port order,
                                                 (run workload)                     5,826.5 in rotation; 8,000 for
                                                                                    any order would need the start
                                                                                    rule changed
L6   medium   The slice outline came from 8,422  The slice is 722 rows tall in      Run S9: 47.0% of the core at
              flops, not the 9,000 now held      place of 765                       routing, against 48%
L7   medium   Crossing wires over an upper       Route them on M7 alone, each on    Run T25: 160 of 1,623 run over
              slice were given M6, which the     its own track three tracks from    1.1 times their straight length
              slice owns                         the next, the free tracks fenced   (worst 2.09); 361 far ends over
                                                 while the router runs              160 ps, all 166 with a crossing
                                                                                    on the next track over 200 ps;
                                                                                    fences kept to the end (X1)
                                                                                    did not converge; routed
                                                                                    inside the fences without
                                                                                    timing (T26 to T28), 112 to
                                                                                    154 far ends over 160 ps at
                                                                                    detailed route, but the
                                                                                    repair rounds did not close
==== ======== ================================== ================================== ==============================
