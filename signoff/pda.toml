include = "signoff/pda.limits.toml"
design = "design.json"
patience = 3

# pda at 117.5 MHz on release 1.4's outline and pins, laid out from the current RTL; -D layout=eco takes
# its routing before fill
[vars]
layout = "fill"

[files]
synth = "build/flow/synth/pda.v"
def = "build/flow/results/ihp-sg13g2/pda/$layout/6_final.def"
gds = "build/flow/results/ihp-sg13g2/pda/$layout/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# test and reset ports: scan ports are timed at 40% of their clock in func, and at least 3.4 ns on
# clk, the others are static or bounded by set_max_delay
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 20

# shift mode keeps the functional port delays, loads and drivers at its slower clock
[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 40

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 20

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]", "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]", "s_axis_tdata[44]", "s_axis_tdata[45]", "s_axis_tdata[46]", "s_axis_tdata[47]", "s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]"]
reason = "the specification ignores bits 15 to 12 of each pixel slot and the two low address bits, no register is wider than 24 bits, and a transfer starts on psel, so penable carries nothing the bridge needs"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_regs.acknowledge"]
reason = "toggle request and acknowledge of the APB handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset asserts asynchronously in its own domain and is released through a reset synchronizer there; it reaches the other domain only through a two-flop synchronizer, u_reset_handshake_clk or u_reset_handshake_pclk, which clears that domain's end of the APB handshake and ends or refuses an access there"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_address", "u_apb_bridge.request_write", "u_apb_bridge.request_wdata"]
reason = "held stable by the bridge while a request is pending and taken on clk only after the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_rdata", "u_regs.response_error"]
reason = "held stable by the registers from the acknowledge toggle until the next request and taken on pclk only after the synchronized acknowledge toggles"

[[mode]]
name = "func"
sdc = ["constraints/pda_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pda_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; in use scan_en and test_mode are held low"

# the kit's extra rules run on one core and take well over an hour on this die; a release of over
# 10,000 cells leaves them out as well
[decks]
extra_rules = false

# the faults that the RTL was mended of, each planted again: the bench's framing test and the own
# reset-domain check must fail on them
[[fault]]
patch = "tests/faults/framing_double.patch"
fails = "bench"

[[fault]]
name = "reset_domains"
patch = "tests/faults/reset_domains.patch"
command = "make check-reset-domains"
says = "RESET DOMAINS CHECK FAILED"

[[fault]]
name = "reset_sample"
patch = "tests/faults/reset_sample.patch"
command = "make check-reset-domains"
says = "RESET DOMAINS CHECK FAILED"
