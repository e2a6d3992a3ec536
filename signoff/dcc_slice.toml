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

# port budgets from the floorplan's distances, until the placed top gives its own
[[timing.port]]
name = ["rd_*", "wr_*", "cr_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = ["snp_*", "rpt_*", "rst"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["disp_*", "slot_free_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.140]
output_ns = [0.0, 0.140]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
