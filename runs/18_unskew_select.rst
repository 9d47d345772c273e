.. ------------------------------------------------------------------
.. 18_unskew_select.rst  Compress rows after transposed strips, B14 to M13
.. ------------------------------------------------------------------

=================================================================
Runs B14 to M13: compress rows after a transposed strip
=================================================================

1 The unskew's column select (B14)
==================================

Cause. The readout's unskew takes its half, key, column and keep
controls from registers. A strobe read loads them from the expand job
at the head, and in every other cycle they follow the compress tile on
offer, with the column select cleared and every lane kept. A compress
strip's rows reach compaction through the same unskew. No run put a
compress strip on a slice whose last expand strip was transposed, so
with the clear of ``unskew_column`` deleted (``sfc_readout.sv``, the
else arm of the unskew control register) the column select of the
transposed strip stayed set, every compress row left permuted as a
column, and every run still passed.

Test (commit 123db08). Run transposed now ends with a transposed job of
two strips on every tile port (compressed rows on ports 0 and 2,
blocked-sparse strips on ports 1 and 3), so that every slice runs a
transposed strip last, and then a compress job of eight strips at 30%
density, which the dispatcher spreads one strip a slice. The
compressed write target checks every strobed byte against the model.
The RTL did not change. The faults were made in scratch copies of the
RTL and run with the simulator of the tool layer, one line deleted in
each.

.. code-block:: text

   testbench  RTL                          seed  result
   62c925c    unchanged                    1-3   BENCH PASS, 1,714 to 1,732 cycles
   62c925c    unskew_column clear deleted  1-3   BENCH PASS
   123db08    unskew_column clear deleted  1     BENCH FAIL transposed: 4793 errors
                                           2     BENCH FAIL transposed: 4574 errors
                                           3     BENCH FAIL transposed: 4821 errors
   123db08    unchanged                    1-3   BENCH PASS, 5,369 to 5,449 cycles
   123db08    unskew_keep '1 deleted       1     BENCH FAIL transposed: 1457 errors
   123db08    unskew_half load deleted     1     BENCH FAIL transposed: 7309 errors
   123db08    unskew_key load deleted      1     BENCH FAIL transposed: 5403 errors

The errors all lie in the compress job's writes, for example
``job 10 strip 0 byte 0100ea40 written 01, expected 02``. Run compress
passes on the unchanged RTL with its recorded figures. The other three
lines of the same else arm were deleted only as a probe on the new
testbench, and the old testbench was not run on them.

2 Sign-off's bench checks (M11 to M13)
======================================

The bench, coverage and mutant checks of the sign-off command ran again
on commit 123db08 for the top (M11, in the test command of a clean
clone), the slice (M12) and the ECO slice (M13). The mutants are the
command's own sample, and the deleted clear is not among them, so
their counts did not move.

======== ============== ============================= ============================
Run      Design         Before (M10, S15m, E10sm)     After (commit 123db08)
======== ============== ============================= ============================
M11      lovcen_sfc     25 of 30 all, 18 of 20        bench 16 of 16 passed;
                        control                       coverage 99.9% and 99.8%;
                                                      25 of 30 all (83.3%), 18 of
                                                      20 control (90%), the same
                                                      five survivors
M12      sfc_slice      26 of 30 all, 19 of 20        bench 15 of 15 passed;
                        control                       coverage 100% and 100%;
                                                      26 of 30 all (86.7%), 19 of
                                                      20 control (95%)
M13      sfc_slice_eco  as S15m                       as M12
======== ============== ============================= ============================

3 Not run
=========

- The layouts and whole sign-off runs were not repeated, because
  neither the RTL nor the constraints changed. The whole sign-off runs
  S15, T31 and E10s took the testbench before commit 123db08.
- The netlist simulations of the project's own checks have testbenches
  of their own and were not run again.
- The test command passed in a clean clone of commit 123db08
  (``.ci/run``, 1,480 s), which ran run M11.
