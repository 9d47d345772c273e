.. ------------------------------------------------------------------
.. 03_bench_first_pass.rst  Testbench on the integrated RTL
.. ------------------------------------------------------------------

=======================================
Runs B1 to B3: testbench on the RTL
=======================================

The twelve runs of the top-level testbench were run under the sign-off
command (`--only lock,design,bench`) on the integrated RTL.

Run B1 failed every run, each on one error of the same kind:

::

   ERROR cycle 67: AHB wait state without ERROR at 00000040

A credit depth write is refused when its value is zero, and that value
arrives in the data phase. With 1.25 ns of input and output budget in a
2.5 ns cycle, no response can depend on it without a wait state, so the
RTL takes one and the interface document now states it. The testbench's
AHB master accepts exactly one wait state on those writes and still
fails any other. The same run showed three front faults that the
malformed, blocked and edge runs caught (a column outside the strip
ending pair-row 0, an empty block row read as unknown, and an empty
strip released before its last row-pointer beat), which were fixed in
the front.

Run B2 passed eleven runs. The core reset run failed on DONE_COUNT
reading 2 where 1 was expected: its doorbell, placed while the credit
depth resend is pending, was accepted just after the resend ended, and
that job completed before the check. The outcome of that race is free
by the interface document, so the run now waits for the job when its
doorbell was accepted. Run B3 passed all twelve.

================================ ======== ======== ========
Figure                           B1       B2       B3
================================ ======== ======== ========
Runs passing                     0 of 12  11 of 12 12 of 12
rows_per_kcycle (workload)       2,472    7,344    7,240
Panel scatter, mean (cycles)     151.5    67.9     68.7
Panel scatter, maximum (cycles)  255      103      104
Tile first-beat latency (cycles) 8        8        8
================================ ======== ======== ========

Between B1 and B2 the front began spacing its read pushes four cycles
apart. Without it one slice's requests went out back to back, and its
responses held the port's rsp_ready low in 57% of cycles while they
waited for that slice's holding register. The workload still misses the
8,000 goal. The remaining limit is the row-pointer lookahead of two
beats against a round trip of about 116 cycles with all stages counted.

Not run here: mutants, coverage and the netlist simulations.
