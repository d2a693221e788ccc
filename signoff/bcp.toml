include = "signoff/bcp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM MODELS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# SHIFT-MODE PORT BUDGETS
# The stream and bus budgets hold in shift mode too, at the shift clocks.
[[timing.port]]
name = ["s_in_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["r_out_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp", "irq"]
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# BUMPS
# Each rail is fed under its bumps at a 50 um pitch, as points on the M9 straps under a 16 um pad (flow/bump_sources.py).
[power]
sources.VDD = [["M9", 51.76, 39.74], ["M9", 51.76, 46.74], ["M9", 51.76, 53.74], ["M9", 40.96, 39.74], ["M9", 40.96, 46.74], ["M9", 40.96, 53.74], ["M9", 51.76, 89.74], ["M9", 51.76, 96.74], ["M9", 51.76, 103.74], ["M9", 40.96, 89.74], ["M9", 40.96, 96.74], ["M9", 40.96, 103.74], ["M9", 51.76, 139.74], ["M9", 51.76, 146.74], ["M9", 51.76, 153.74], ["M9", 40.96, 139.74], ["M9", 40.96, 146.74], ["M9", 40.96, 153.74], ["M9", 94.96, 39.74], ["M9", 94.96, 46.74], ["M9", 94.96, 53.74], ["M9", 94.96, 89.74], ["M9", 94.96, 96.74], ["M9", 94.96, 103.74], ["M9", 94.96, 139.74], ["M9", 94.96, 146.74], ["M9", 94.96, 153.74], ["M9", 148.96, 39.74], ["M9", 148.96, 46.74], ["M9", 148.96, 53.74], ["M9", 148.96, 89.74], ["M9", 148.96, 96.74], ["M9", 148.96, 103.74], ["M9", 148.96, 139.74], ["M9", 148.96, 146.74], ["M9", 148.96, 153.74], ["M9", 202.96, 39.74], ["M9", 202.96, 46.74], ["M9", 202.96, 53.74], ["M9", 192.16, 39.74], ["M9", 192.16, 46.74], ["M9", 192.16, 53.74], ["M9", 202.96, 89.74], ["M9", 202.96, 96.74], ["M9", 202.96, 103.74], ["M9", 192.16, 89.74], ["M9", 192.16, 96.74], ["M9", 192.16, 103.74], ["M9", 202.96, 139.74], ["M9", 202.96, 146.74], ["M9", 202.96, 153.74], ["M9", 192.16, 139.74], ["M9", 192.16, 146.74], ["M9", 192.16, 153.74]]
sources.VSS = [["M9", 24.76, 14.74], ["M9", 24.76, 21.74], ["M9", 24.76, 28.74], ["M9", 24.76, 64.74], ["M9", 24.76, 71.74], ["M9", 24.76, 78.74], ["M9", 24.76, 114.74], ["M9", 24.76, 121.74], ["M9", 24.76, 128.74], ["M9", 67.96, 14.74], ["M9", 67.96, 21.74], ["M9", 67.96, 28.74], ["M9", 67.96, 64.74], ["M9", 67.96, 71.74], ["M9", 67.96, 78.74], ["M9", 67.96, 114.74], ["M9", 67.96, 121.74], ["M9", 67.96, 128.74], ["M9", 121.96, 14.74], ["M9", 121.96, 21.74], ["M9", 121.96, 28.74], ["M9", 121.96, 64.74], ["M9", 121.96, 71.74], ["M9", 121.96, 78.74], ["M9", 121.96, 114.74], ["M9", 121.96, 121.74], ["M9", 121.96, 128.74], ["M9", 175.96, 14.74], ["M9", 175.96, 21.74], ["M9", 175.96, 28.74], ["M9", 165.16, 14.74], ["M9", 165.16, 21.74], ["M9", 165.16, 28.74], ["M9", 175.96, 64.74], ["M9", 175.96, 71.74], ["M9", 175.96, 78.74], ["M9", 165.16, 64.74], ["M9", 165.16, 71.74], ["M9", 165.16, 78.74], ["M9", 175.96, 114.74], ["M9", 175.96, 121.74], ["M9", 175.96, 128.74], ["M9", 165.16, 114.74], ["M9", 165.16, 121.74], ["M9", 165.16, 128.74]]
