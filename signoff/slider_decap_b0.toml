# Sign-off of revision B0, the timing ECO of A0's routed layout
include = "signoff/slider_decap_b0.limits.toml"
design = "design.json"

[files]
synth = "build/synth/slider_decap.synth.v"
def = "build/b0/final.def"
gds = "build/b0/final.gds"

# B0 may change sizes, thresholds and buffers only. The clock tree, pins,
# outline and logic stay as A0 left them.
[frozen]
start = "build/a0/final.def"
keep = ["clock_tree", "ports", "pins", "pin_order", "outline", "logic"]
reason = "B0 is a timing ECO of A0's routed database and may change only sizes, thresholds and buffers"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/b0.sdc"]
vars = { CORE_PERIOD_PS = "709.2" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB-Lite slave treats every transfer as single and makes no protection checks, and it answers IDLE and BUSY alike, so burst and protection attributes and the low bit of HTRANS are not needed"

# The workload runs at B0's period, so that power is judged at 1.41 GHz
[power]
workload = "test=workload +period_ns=0.7092"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req", "u_cfg_regs.ack"]
reason = "the request and acknowledge lines of the four-phase configuration handshake, each into a two-stage synchronizer without reset"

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
