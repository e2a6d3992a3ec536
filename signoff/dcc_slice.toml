include = "signoff/dcc_slice.limits.toml"
design = "designs/dcc_slice.json"

[files]
synth = "build/flow/dcc_slice/synth/dcc_slice.v"
def = "build/flow/dcc_slice/final/dcc_slice.def"
gds = "build/flow/dcc_slice/final/dcc_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/dcc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcc_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# the top's memories, which the slice's bench runs in the whole walker
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x256"

# Port budgets measured at the slice pins of the routed top, clocks
# propagated and wires extracted (make slice-budgets on runs T10 to T14,
# and T19 to T22 for the write lanes' and slot release's outputs and the
# reset, T28 for the reports' minimum): the larger maximum at SS rounded up to 5 ps, the lower minimum at
# FF less 10 ps rounded down to 5 ps. The SDC gives each group at least
# these, and shift mode keeps the minimum delays, since the same registers
# launch over the same tree.
[[timing.port]]
name = ["rd_*"]
modes = ["func", "shift"]
input_ns = [0.020, 0.360]
output_ns = [0.000, 0.245]

[[timing.port]]
name = ["wr_*"]
modes = ["func", "shift"]
input_ns = [0.020, 0.310]
output_ns = [-0.030, 0.245]

[[timing.port]]
name = ["cr_*"]
modes = ["func", "shift"]
input_ns = [0.010, 0.280]
output_ns = [0.000, 0.175]

[[timing.port]]
name = ["snp_*"]
modes = ["func", "shift"]
input_ns = [0.000, 0.460]

[[timing.port]]
name = ["rpt_*"]
modes = ["func", "shift"]
output_ns = [-0.015, 0.410]

[[timing.port]]
name = ["rst"]
modes = ["func", "shift"]
input_ns = [0.040, 0.455]

[[timing.port]]
name = ["disp_*"]
modes = ["func", "shift"]
input_ns = [0.010, 0.405]

[[timing.port]]
name = ["slot_free_*"]
modes = ["func", "shift"]
output_ns = [-0.020, 0.375]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_ns = [-0.015, 0.215]
output_ns = [0.000, 0.315]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
