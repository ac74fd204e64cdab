include = ["signoff/sae.limits.toml", "signoff/power_sources.toml", "signoff/scan_crossings.toml"]
design = "design.json"
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/final/sae.def"
gds = "build/flow/final/sae.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/macros/fakeram_32x46.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

# Ports that the specification's limits leave out (test port, scan, clocks
# and resets), and every port in the scan modes, where all are timed on
# scan_clk at the interface document's 3,000 ps.
[[timing.port]]
name = "*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another; they hold the shifted bit for half a scan_clk cycle"

[[allow]]
what = "constant_output"
names = ["mem_upd_data[84]", "mem_upd_data[85]", "mem_upd_data[86]", "mem_upd_data[87]", "mem_upd_data[88]", "mem_upd_data[89]", "mem_upd_data[90]", "mem_upd_data[91]", "mem_upd_data[92]", "mem_upd_data[93]", "mem_upd_data[94]", "mem_upd_data[95]", "mem_upd_data[96]", "mem_upd_data[97]", "mem_upd_data[98]", "mem_upd_data[99]", "mem_upd_data[100]", "mem_upd_data[101]", "mem_upd_data[102]", "mem_upd_data[103]", "mem_upd_data[104]", "mem_upd_data[105]", "mem_upd_data[106]", "mem_upd_data[107]", "mem_upd_data[108]", "mem_upd_data[109]", "mem_upd_data[110]", "mem_upd_data[111]", "mem_upd_data[112]", "mem_upd_data[113]", "mem_upd_data[114]", "mem_upd_data[115]", "mem_upd_data[116]", "mem_upd_data[117]", "mem_upd_data[118]", "mem_upd_data[119]", "mem_upd_data[120]", "mem_upd_data[121]", "mem_upd_data[122]", "mem_upd_data[123]", "mem_upd_data[124]", "mem_upd_data[125]", "mem_upd_data[126]", "mem_upd_data[127]"]
reason = "an update record carries the constant opcode 4'h1 in bits 127:124 and zeros in bits 123:84"

[[allow]]
what = "unread_input"
names = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]"]
reason = "AXI4-Lite address bits 1:0 are ignored, since every register is a 32-bit word"

[[crossing]]
scheme = "synchroniser"
from = ["core_down", "u_bist.bist_active", "u_bist.bist_done", "u_bist.bist_fail", "u_bist.bist_refused", "u_bist.tp_start_ack", "u_tport.start_request"]
reason = "test port requests into core_clk, and core busy, BIST status and the start acknowledgement into scan_clk, each through a two-flop sae_sync; the status bits are held while BIST_DONE is set"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "tp_rst_n"]
to = ["u_core_reset_sync.meta_n", "u_cfg_reset_sync.meta_n", "u_tp_reset_sync.meta_n"]
modes = ["func", "bist"]
reason = "each reset port is asserted and released at any time and reaches its domain only through its two-flop sae_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_tp_reset_sync.stable_n"]
modes = ["func", "bist"]
reason = "the test port's synchronized reset reaches core_clk as its in-reset flag only through the two-flop u_tp_reset_flag_sync"

# The test port reset fault of releases 1.0 and 1.1 (design review G24) is
# fixed in the RTL, so no case of test=tport_reset may fail.
[[goal]]
figure = "bench_tport_reset_cases_missed"
max = 0

# No case of test=reset_events may fail (design review G60).
[[goal]]
figure = "bench_reset_events_cases_missed"
max = 0

# The ingress's framing-drop strobe without its reset value (design review
# G60) must fail the bench run that holds test=reset_events.
[[fault]]
patch = "tests/faults/ingress_drop_framing_reset.patch"
fails = "bench:run/test=burst,then=reset_events"
