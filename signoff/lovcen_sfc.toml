# ------------------------------------------------------------------
# lovcen_sfc.toml  Sign-off of the converter top
# ------------------------------------------------------------------
include = "signoff/lovcen_sfc.limits.toml"
design  = "designs/lovcen_sfc.json"
# The top's DRC samples about 950 windows of 10 um and its routing
# check reroutes tile by tile, each over an hour on this die.
patience = 3

[files]
synth = "build/lovcen_sfc/synth.v"
def   = "build/lovcen_sfc/final.def"
gds   = "build/lovcen_sfc/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lovcen_sfc.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lovcen_sfc.shift.sdc"]

# ------------------------------------------------------------------
# Hardened slice and memories
# ------------------------------------------------------------------
[[macro]]
name = "sfc_slice"
lef  = "build/sfc_slice/sfc_slice.lef"
gds  = "build/sfc_slice/final.gds"
lib  = { slow = "build/sfc_slice/sfc_slice_slow.lib", typical = "build/sfc_slice/sfc_slice_typical.lib", fast = "build/sfc_slice/sfc_slice_fast.lib" }

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location during placement"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "haddr[12]", "haddr[13]", "haddr[14]",
          "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]",
          "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]",
          "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]",
          "haddr[30]", "haddr[31]", "hburst", "hprot", "htrans[0]"]
reason = "the register map decodes haddr[11:2] alone, every transfer is a single word, and hburst, hprot and the SEQ type of htrans carry nothing for it"

# ------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------
[[coverage.exclude]]
module = "sfc_scatter"
text   = ["beat.kind == BEAT_MARKER"]
reason = "no unit of the slice makes a marker beat, since the order check sends lane and block beats and the dense front sends dense beats, so the marker arm is out of reach of the ports"

[[coverage.exclude]]
module = "sfc_ahb_regs"
text   = ["in_flight[4] ? 4'hF"]
reason = "the descriptor queue (4), the dispatcher's held job (1), the job table (4) and the completion queue (4) hold at most 13 jobs, so the count of jobs in flight never reaches 16 and its saturation at 15 is out of reach of the ports"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset is sampled on both edges by its two-stage synchronizer"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_descriptor_fifo.write_gray*", "u_descriptor_fifo.read_gray*", "u_completion_fifo.write_gray*", "u_completion_fifo.read_gray*"]
gated_by = ["u_reset_pipe.rst_out*", "u_ahb_status_sync.stage2*", "u_core_status_sync.stage2*",
            "u_core_handshake.hold*", "u_ahb_handshake.hold*"]
reason   = "Gray pointers of the descriptor and completion queues, each half cleared by its own reset, held by its own side's reset handshake and cleared by the other side's synchronized status"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_handshake.status"]
reason = "hresetn reaches the core only as this request flop of the AHB side's reset handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_dispatcher.orphans_running", "u_core_handshake.status"]
reason = "core reset request and orphaned job status, read by the AHB side"

[[crossing]]
scheme = "synchroniser"
from   = ["ahb_ack", "core_ack"]
reason = "acknowledges of the reset handshakes, each a register of the synchronized request of the other side"

[[crossing]]
scheme = "qualified"
from   = ["u_descriptor_fifo.gen_entry*", "u_completion_fifo.gen_entry*"]
reason = "queue words, read only below the synchronized write pointer"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------
# The memories lie inside the slice, whose own sign-off run gives its
# power.
[power]
mode = "func"
