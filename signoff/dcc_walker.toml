include = "signoff/dcc_walker.limits.toml"
design = "designs/dcc_walker.json"
# The clock check took 2 hours on the routed top (run C1), past its
# time-out at the default patience. The timing audit behind the clocks,
# sdc, constrained and exceptions checks makes one path search per port
# before and one after the exceptions, 5,808 on this top at one thread,
# about 2.8 s each in run S25 (it had made 3,606 after 170 minutes): about
# 4.8 hours, against 3 hours at a patience of 3.
patience = 6

[files]
synth = "build/flow/dcc_walker/synth/dcc_walker.v"
def = "build/flow/dcc_walker/final/dcc_walker.def"
gds = "build/flow/dcc_walker/final/dcc_walker.gds"

[[mode]]
name = "func"
sdc = ["constraints/dcc_walker.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcc_walker.shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "dcc_slice"
lef = "build/flow/dcc_slice/final/dcc_slice.lef"
gds = "build/flow/dcc_slice/final/dcc_slice.gds"
lib = { slow = "build/flow/dcc_slice/final/dcc_slice_slow.lib", typical = "build/flow/dcc_slice/final/dcc_slice_typical.lib", fast = "build/flow/dcc_slice/final/dcc_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# scan ports in func mode: the APB chain keeps the APB budget, the core
# chains get the wire from the south edge to the top strip
[[timing.port]]
name = ["scan_in[35]", "scan_out[35]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.10]
output_ns = [0.0, 0.10]

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at word addresses, so the byte address bits are not decoded"

# APB to core handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.acknowledge", "u_apb_regs.armed", "u_apb_regs.u_slave.request_q"]
reason = "request, acknowledge and ready levels, each through a two-flop synchroniser into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_slave.write_q", "u_apb_regs.u_slave.wdata_q", "u_apb_regs.u_slave.index_q"]
to = ["u_apb_regs.access_write", "u_apb_regs.access_wdata", "u_apb_regs.access_index"]
reason = "access fields held by the slave while its request is high, taken by the core once the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.response_rdata", "u_apb_regs.response_error"]
to = ["u_apb_regs.u_slave.prdata_q", "u_apb_regs.u_slave.pslverr_q"]
reason = "response held by the core while its acknowledge is high, taken by the slave once the synchronised acknowledge is seen"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1_n", "u_core_reset.stage2_n"]
reason = "core reset, asserted at any time and released through its synchroniser"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset.stage1_n", "u_apb_reset.stage2_n"]
reason = "APB reset, asserted at any time and released through its synchroniser"
