# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/gherla_epq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/gherla_epq_shift.sdc"]

# REDUCED STACK
# Technology and routing views without M8, M9 and their vias, written by scripts/reduce_stack.py.
[platform]
lef = [
  "$platform/lef/asap7_tech_1x_201209.lef",
  "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
gds = [
  "$platform/gds/asap7sc7p5t_28_L_220121a.gds",
  "$platform/gds/asap7sc7p5t_28_R_220121a.gds",
  "$platform/gds/asap7sc7p5t_28_SL_220121a.gds",
]

# SRAMS
[[macro]]
name = "fakeram_256x64"
lef = "$platform/lef/fakeram_256x64.lef"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
lef = "$platform/lef/fakeram_256x128.lef"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$platform/lef/fakeram7_128x64.lef"
model = ["tb/sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$platform/lef/fakeram7_64x256.lef"
model = ["tb/sram/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The RTL declares the scan ports with scan_out tied low. Flops become SDFH at the floorplan and the chains are stitched after global placement, so the functional netlist is compared with scan_en held low."

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.req*"]
to = ["u_regfile.u_req_sync.stage1_q*"]
reason = "Four-phase APB request into the core clock domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.req_addr*", "u_apb_slave.req_write*", "u_apb_slave.req_wdata*"]
to = ["u_regfile.access_addr_q*", "u_regfile.access_write_q*", "u_regfile.access_wdata_q*"]
reason = "Address, direction and write data are held while the request is high and loaded only on the synchronized rising request"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.ack*"]
to = ["u_apb_slave.u_ack_sync.stage1_q*"]
reason = "Four-phase acknowledge into the APB clock domain"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.ack_rdata*", "u_regfile.ack_err*"]
to = ["u_apb_slave.prdata*", "u_apb_slave.pslverr*"]
reason = "The response is loaded when the acknowledge rises and held until the next request, and the APB side loads it only on the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.irq_core*"]
to = ["u_apb_slave.u_irq_sync.stage1_q*"]
reason = "Registered interrupt level into the APB clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
modes = ["func"]
reason = "Asynchronous core reset pin into its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["apb_rst_n"]
modes = ["func"]
reason = "Asynchronous APB reset pin into its two-flop synchronizer"

# POWER
# The feed points in signoff/gherla_epq.power.toml come from scripts/power_sources.tcl.
[power]
mode = "func"
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Registers are word aligned and the interface ignores the two low address bits"

# OUTLINE
# Fixed at RTL freeze from the area of the scan netlist: core 262.44 x 174.96 um. The die area goal stands in the limits.
[[goal]]
figure = "core_area_um2"
min = 45916
max = 45917

