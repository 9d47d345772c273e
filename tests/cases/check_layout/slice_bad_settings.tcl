# ------------------------------------------------------------------
# slice_bad_settings.tcl  Slice settings without keep-outs, up to M7
# ------------------------------------------------------------------
source flow/settings/slice.tcl

set macro_keepout        0.000
set signal_layers        M2-M7
