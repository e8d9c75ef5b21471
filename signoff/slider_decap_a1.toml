# Sign-off of revision A1, the fix in metal of A0's routed layout
include = "signoff/slider_decap_a1.limits.toml"
design = "build/a1_src/design.json"

[files]
synth = "build/a1_synth/slider_decap.synth.v"
def = "build/a1/final.def"
gds = "build/a1/final.gds"

# A1 rewires spare cells in metal alone. Every cell, the clock tree,
# pins, outline and the grid layers stay as A0 left them. The router
# reroutes the fix's nets and some of their neighbours up to M7, so only
# V7 to M9 are held.
[frozen]
start = "build/a0/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "A1 is a functional fix of A0's routed database in metal alone: spare cells are wired on M1 to M7, and every cell, the clock tree and the grid on M8 and M9 stay as they were"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/a1_src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/a1_src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/a1_src/tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB-Lite slave treats every transfer as single and makes no protection checks, and it answers IDLE and BUSY alike, so burst and protection attributes and the low bit of HTRANS are not needed"

[power]
workload = "test=workload"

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

# The bench must catch the fix undone in the patched RTL
[[fault]]
patch = "tests/faults/undo_routing_fix.patch"
fails = "bench"
