include = "signoff/dcc_walker.limits.toml"
design = "designs/dcc_walker.json"
# The clock check took 2 hours on the routed top (run C1), past its
# time-out at the default patience.
patience = 3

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
