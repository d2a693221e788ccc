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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and the target serves NONSEQ and SEQ alike"

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.cross_req"]
to = ["u_ahb.u_req_sync.stage1"]
reason = "the request is a level from an hclk register, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.cross_ack"]
to = ["u_ahb.u_ack_sync.stage1"]
reason = "the acknowledge is a level from a core_clk register, held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.core_irq"]
to = ["u_ahb.u_irq_sync.stage1"]
reason = "the interrupt is a level from a core_clk register and is only passed on to the irq port"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.host_reset_chain[5]", "u_ahb.core_reset_chain[5]"]
to = ["u_ahb.u_host_reset_sync.stage1", "u_ahb.u_core_reset_sync.stage1"]
reason = "each reset-state flag is set by its pin and clears six edges of its own clock after release, longer than a period of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.hold_addr", "u_ahb.hold_write", "u_ahb.hold_wdata", "u_ahb.hold_fresh"]
to = ["u_ahb.host_addr", "u_ahb.host_write", "u_ahb.host_wdata", "u_ahb.host_fresh"]
reason = "hold registers load on hclk only as a request starts, and core_clk takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.reply_rdata", "u_ahb.reply_error"]
to = ["u_ahb.hrdata_q", "u_ahb.hreadyout_q", "u_ahb.hresp_q"]
reason = "reply registers load on core_clk only with the acknowledge, and hclk reads them on the synchronized acknowledge"

# Test mode bypasses both reset synchronizers, so the reset entries hold in functional mode only.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through u_core_rst_sync, and it sets the core reset-state flag at once"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "asserted asynchronously and released through u_hclk_rst_sync, and it sets the host reset-state flag at once"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "hresetn"]
modes = ["shift"]
reason = "with test_mode high the reset pins drive the reset trees directly, so that the tester controls them"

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

# SCAN PORT BUDGETS
# Chain 16 is on hclk and takes the bus budget. Its entry must stay ahead of the others, since the first match binds.
[[timing.port]]
name = ["scan_in[16]", "scan_out[16]"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# HAND-OFF VIEWS
# The abstract, the timing models and the mean clock arrivals beside them are committed for the chip team.
[[rebuilt]]
committed = "views/bcp.lef"
built = "build/handoff/bcp.lef"

[[rebuilt]]
committed = "views/bcp_*.lib"
built = "build/handoff/bcp_*.lib"

[[rebuilt]]
committed = "views/bcp_*.arrival"
built = "build/handoff/bcp_*.arrival"

# BUMPS
# Each rail is fed under its bumps at a 50 um pitch, as points on the M9 straps under a 16 um pad (flow/bump_sources.py).
[power]
sources.VDD = [["M9", 51.76, 39.74], ["M9", 51.76, 46.74], ["M9", 51.76, 53.74], ["M9", 40.96, 39.74], ["M9", 40.96, 46.74], ["M9", 40.96, 53.74], ["M9", 51.76, 89.74], ["M9", 51.76, 96.74], ["M9", 51.76, 103.74], ["M9", 40.96, 89.74], ["M9", 40.96, 96.74], ["M9", 40.96, 103.74], ["M9", 51.76, 139.74], ["M9", 51.76, 146.74], ["M9", 51.76, 153.74], ["M9", 40.96, 139.74], ["M9", 40.96, 146.74], ["M9", 40.96, 153.74], ["M9", 94.96, 39.74], ["M9", 94.96, 46.74], ["M9", 94.96, 53.74], ["M9", 94.96, 89.74], ["M9", 94.96, 96.74], ["M9", 94.96, 103.74], ["M9", 94.96, 139.74], ["M9", 94.96, 146.74], ["M9", 94.96, 153.74], ["M9", 148.96, 39.74], ["M9", 148.96, 46.74], ["M9", 148.96, 53.74], ["M9", 148.96, 89.74], ["M9", 148.96, 96.74], ["M9", 148.96, 103.74], ["M9", 148.96, 139.74], ["M9", 148.96, 146.74], ["M9", 148.96, 153.74], ["M9", 202.96, 39.74], ["M9", 202.96, 46.74], ["M9", 202.96, 53.74], ["M9", 192.16, 39.74], ["M9", 192.16, 46.74], ["M9", 192.16, 53.74], ["M9", 202.96, 89.74], ["M9", 202.96, 96.74], ["M9", 202.96, 103.74], ["M9", 192.16, 89.74], ["M9", 192.16, 96.74], ["M9", 192.16, 103.74], ["M9", 202.96, 139.74], ["M9", 202.96, 146.74], ["M9", 202.96, 153.74], ["M9", 192.16, 139.74], ["M9", 192.16, 146.74], ["M9", 192.16, 153.74]]
sources.VSS = [["M9", 24.76, 14.74], ["M9", 24.76, 21.74], ["M9", 24.76, 28.74], ["M9", 24.76, 64.74], ["M9", 24.76, 71.74], ["M9", 24.76, 78.74], ["M9", 24.76, 114.74], ["M9", 24.76, 121.74], ["M9", 24.76, 128.74], ["M9", 67.96, 14.74], ["M9", 67.96, 21.74], ["M9", 67.96, 28.74], ["M9", 67.96, 64.74], ["M9", 67.96, 71.74], ["M9", 67.96, 78.74], ["M9", 67.96, 114.74], ["M9", 67.96, 121.74], ["M9", 67.96, 128.74], ["M9", 121.96, 14.74], ["M9", 121.96, 21.74], ["M9", 121.96, 28.74], ["M9", 121.96, 64.74], ["M9", 121.96, 71.74], ["M9", 121.96, 78.74], ["M9", 121.96, 114.74], ["M9", 121.96, 121.74], ["M9", 121.96, 128.74], ["M9", 175.96, 14.74], ["M9", 175.96, 21.74], ["M9", 175.96, 28.74], ["M9", 165.16, 14.74], ["M9", 165.16, 21.74], ["M9", 165.16, 28.74], ["M9", 175.96, 64.74], ["M9", 175.96, 71.74], ["M9", 175.96, 78.74], ["M9", 165.16, 64.74], ["M9", 165.16, 71.74], ["M9", 165.16, 78.74], ["M9", 175.96, 114.74], ["M9", 175.96, 121.74], ["M9", 175.96, 128.74], ["M9", 165.16, 114.74], ["M9", 165.16, 121.74], ["M9", 165.16, 128.74]]

# GOALS OF RELEASE 1.2
# Power at TT on the workload, and the static drop of the worst supply net.
[[goal]]
figure = "power_mw"
max = 80.0

[[goal]]
figure = "ir_drop_pct"
max = 2.7

# FAULTS
# Each of our own checks is fed one bad input, planted by a patch in a small file under tests/faults or in the RTL.
# The pin fault is planted in the globally placed DEF instead, which CI builds before it runs this group.
[[fault]]
name = "slot_moved"
patch = "tests/faults/slot_moved.patch"
command = "python3 scripts/check_slots.py --slots tests/faults/slots.txt --def tests/faults/placed.def --tolerance 1.0"
says = "worst 2.160 um, 1 over 1.0 um"

[[fault]]
name = "pin_side"
needs = ["build/flow/4_2_global.def", "build/flow/synth.v"]
build = "python3 tests/faults/move_pin.py --def build/flow/4_2_global.def --pin 's_in_data[0]'"
command = "python3 scripts/check_floorplan.py --def build/flow/4_2_global.def --settings flow/config.mk --synth build/flow/synth.v"
says = "MISS s_in_data[0] at"

[[fault]]
name = "extra_lanes"
patch = "tests/faults/extra_lanes.patch"
command = "python3 scripts/utilization.py --def tests/faults/placed.def --synth tests/faults/synth.v"
says = "FAIL utilization synthesized netlist 58.20% against 56%"

[[fault]]
name = "slvt_flops"
patch = "tests/faults/slvt_flops.patch"
command = "python3 scripts/slvt_share.py --def tests/faults/placed.def"
says = "FAIL slvt_share SLVT 37.04% of 54 standard cells (20)"

[[fault]]
name = "scan_hop"
patch = "tests/faults/scan_hop.patch"
command = "python3 scripts/scan_flush.py --netlist tests/faults/scan.v --chains tests/faults/scan_chains.txt --out build/faults/scan_flush"
says = "comes out after 3 cycles against 4 in the list"

[[fault]]
name = "valid_reset"
patch = "tests/faults/valid_reset.patch"
command = "scripts/reset_sim.sh --rtl --out build/faults/reset_sim"
says = "FAIL reset_sim rtl: 1 of 23 control outputs unknown"

# The hold-buffer count is fed a fixture with three hold buffers against a bar of two.
[[fault]]
name = "hold_buffers"
patch = "tests/faults/hold_buffers.patch"
command = "python3 scripts/hold_buffers.py --def tests/faults/placed.def --max 2"
says = "FAIL hold_buffers 3 hold buffers against at most 2"

# The ECO's route check is fed a router report with one short in it.
[[fault]]
name = "eco_route_short"
build = "bash tests/faults/plant_route_violation.sh"
command = "openroad -no_init -no_splash -exit tests/faults/route_clean.tcl"
says = "the detailed route left 1 violations"

# The two-block test is fed a timing view whose result-valid arc is slower than the output budget allows.
[[fault]]
name = "slow_result_valid"
build = "python3 tests/faults/slow_output.py views/bcp_ss.lib r_out_valid --add-ps 600"
command = "make two-instances"
says = "u_bcp0/r_out_valid misses its output budget"
