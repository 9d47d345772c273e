# ------------------------------------------------------------------
# tight_margins.sdc  Margins no layout meets, for the flat test
# ------------------------------------------------------------------
set_clock_uncertainty -setup 900 [get_clocks clk]
set_clock_uncertainty -hold 900 [get_clocks clk]
