include = "signoff/bourne_avs.limits.toml"
name = "bourne_avs"
design = "design.json"

[files]
synth = "build/flow/synth/bourne_avs.v"
def = "build/flow/handoff/bourne_avs.def"
gds = "build/flow/handoff/bourne_avs.gds"

[[mode]]
name = "func"
sdc = ["constraints/bourne_avs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bourne_avs_shift.sdc"]

# scan chain ends keep a budget in the functional mode too
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# clock-domain crossings
[[crossing]]
scheme = "other"
from = ["mclk_rst_n", "pmc_rst_n", "ring_rst_n"]
to = ["u_hub.mclk_delay_q", "u_hub.pmc_delay_q", "u_hub.ring_delay_q", "u_pmc.code_data", "u_pmc.code_req", "u_pmc.have_code_q", "u_pmc.req_ack", "u_pmc.req_valid_q"]
modes = ["func"]
reason = "the scan_mode bypass of each reset synchronizer: scan_mode is 0 in func, so the pin reaches these registers only through the synchronizer; in scan test the pin drives the reset directly"

[[crossing]]
scheme = "reset"
from = ["mclk_rst_n", "pmc_rst_n", "ring_rst_n"]
reason = "each reset enters a reset_sync of every domain that it reaches"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.access_req", "u_regs.access_ack", "u_regs.response_req", "u_ring.response_ack", "u_pmc.code_req", "u_loop.code_ack", "u_loop.req", "u_pmc.req_ack", "u_hub.mclk_delay_q"]
reason = "request and acknowledge of the four-phase handshakes, and the delayed mclk reset that holds the far ports closed, each into a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring.access_addr", "u_ring.access_wdata", "u_ring.access_write", "u_regs.response_rdata", "u_regs.response_status", "u_loop.req_data", "u_pmc.code_data"]
reason = "held data of the handshakes, taken only after the synchronized request of the same handshake"

# Release 1.2 bars. Included files add up and none overrides another, so the block's share of the drop
# (1.5% beside the locked 3.0) is a goal.
[[goal]]
figure = "ir_drop_pct"
max = 1.5

[[goal]]
figure = "synth_cells"
max = 40000

[[goal]]
figure = "power_mw"
max = 97.9

# release 1.4: the outline sized again from release 1.3's netlist at 54% (design specification, Floorplan)
[[goal]]
figure = "die_area_um2"
max = 19318
