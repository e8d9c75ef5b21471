# Sign-off of revision D0, the 1.6 GHz speed grade
include = "signoff/slider_decap_d0.limits.toml"
design = "build/d0_src/design.json"

[files]
synth = "build/d0_synth/slider_decap.synth.v"
def = "build/d0/final.def"
gds = "build/d0/final.gds"

# D0 drops into the chip where A0, B0 and C0 stand, so its ports, pins, pin
# order, outline and the grid layers that the chip's straps join stay A0's.
[frozen]
start = "build/a0/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "D0 is new base layers on A0's outline, pins, pin order and M8 and M9 grid, so that it drops into the chip where A0, B0 and C0 stand"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/d0.sdc"]
vars = { CORE_PERIOD_PS = "625.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/d0_src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/d0_src/tb/models/fakeram_256x128.sv"]

# The buffer macros' clocks are gated by their port enables, so their model
# checks the inputs against the core period rather than the last edge
[[macro]]
name = "fakeregfile_128x64"
model = ["tests/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB-Lite slave treats every transfer as single and makes no protection checks, and it answers IDLE and BUSY alike, so burst and protection attributes and the low bit of HTRANS are not needed"

# The workload runs at D0's period, so that power is judged at 1.6 GHz
[power]
workload = "test=workload +period_ns=0.625"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req", "u_cfg_regs.ack", "u_cfg_regs.reset_report", "u_ahb_slave.reset_answer"]
reason = "the request and acknowledge lines of the four-phase configuration handshake and the report and answer lines of the core reset handshake, each into a two-stage synchronizer without reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.req_addr", "u_ahb_slave.req_wdata", "u_ahb_slave.req_write"]
reason = "address, data and direction held stable while the request is up; the core reads them only after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.ack_rdata", "u_cfg_regs.ack_error"]
reason = "read data and error flag held stable while the acknowledge is up; the slave reads them only after its acknowledge synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset_sync.stage", "u_fabric_core_reset_sync.stage"]
reason = "the core reset, asserted asynchronously and released through a reset synchronizer in each domain"

# The bench must catch the routing fix undone and a buffer clock gate held shut
[[fault]]
patch = "tests/faults/d0_undo_routing_fix.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/d0_write_gate_shut.patch"
fails = "bench"

# The project's own run of the bench with the buffer's gate checks bound in
# must catch a write enable that no longer waits for a write
[[fault]]
name = "d0_stray_write"
patch = "tests/faults/d0_stray_write.patch"
command = "make gate-checks-d0"
says = "buffer write enable without a write"
