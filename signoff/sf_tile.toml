# Gateway tile (sf_tile), the top level
include = ["signoff/sf_tile.limits.toml", "signoff/sf_tile.sources.toml"]
design = "designs/sf_tile.json"
# The tile is read flat with its four banks, about 150,000 cells, so every tool gets four times its time.
patience = 4

[vars]
# the flow's results and the routed bank's views (CI's early check gives the placed bank's)
results = "build/flow/sf_tile/results"
bank_views = "build/flow/sf_bank/views"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sf_tile/func.sdc"]

[[mode]]
name = "banks_off"
sdc = ["constraints/sf_tile/banks_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_tile/shift.sdc"]

# Port budgets beyond the specification's
# The sideband outputs and the scan pins, idle in the functional modes, get half a
# clk_core period outside the tile, as the mesh ports do. In shift mode the tester
# drives and strobes every pin against scan_clk with the scan pins' budget.
[[timing.port]]
name = "sb_*"
modes = ["func", "banks_off"]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "scan_in*"
modes = ["func", "banks_off"]
input_ns = [0.0, 0.44]

[[timing.port]]
name = "scan_out*"
modes = ["func", "banks_off"]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# macros
[[macro]]
name = "fakeram7_64x256"
model = ["tb/sf_fault_pkg.sv", "rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sf_fault_pkg.sv", "rtl/macros/fakeram_256x128.sv"]

# One Liberty view of the bank for each corner, each written in a session of its own
[[macro]]
name = "sf_bank"
lef = "$bank_views/sf_bank.lef"
gds = "build/flow/sf_bank/results/6_final.gds"
lib = { slow = "$bank_views/sf_bank_slow.lib", typical = "$bank_views/sf_bank_typical.lib", fast = "$bank_views/sf_bank_fast.lib" }

# constants and unread inputs of the final netlist
[[allow]]
what = "constant_output"
names = ["apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "read data bits that are zero in every register, the identification value included"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every writable register field is bit 0 (CTRL.BIST_EN and CLEAR), and the other write data bits are reserved"

# crossings
# The scan entry comes first, so that the synchroniser entries of u_apb_regs do not take the chain's end.
[[crossing]]
scheme = "static"
from = ["u_apb_regs.*"]
to = ["scan_out"]
modes = ["func", "banks_off"]
reason = "the pclk scan chain ends on scan_out[8], which only the tester strobes, in shift mode; in the functional modes the pin is idle. Every pclk flop on a chain is in u_apb_regs, and the flow stitches the chain by place, so its last register changes from run to run"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
reason = "scan inputs of the banks' chains, which the bank's scan flops take only while scan_en is 1; in the functional modes the pins are idle, so the SDC makes them false and times them in shift mode alone. The scan muxes are inside the bank macro, where the search cannot hold them with scan_en"

[[crossing]]
scheme = "synchroniser"
from = ["sb_park_req", "sb_sf_pwrok"]
reason = "power sideband pins from the package, asynchronous to clk_core, each into a two-stage synchronizer of the sequencer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ctrl_bist_en", "u_apb_regs.clear_req", "u_apb_regs.snap_req"]
reason = "pclk to clk_core: the quasi-static BIST enable, the level request of CLEAR and the toggle request of a status snapshot"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.clear_ack", "u_apb_regs.snap_ack"]
reason = "clk_core to pclk: the acknowledges of CLEAR and of a status snapshot"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snapshot"]
reason = "the status snapshot is loaded on clk_core at the edge where its acknowledge toggles, and held until the next request has passed the clk_core synchronizer. pclk loads it only once the synchronized acknowledge equals the request, two pclk edges after it toggled, and toggles the request at that same edge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func", "banks_off"]
reason = "each reset pin is asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "presetn"]
modes = ["shift"]
reason = "test mode forces each synchronized reset released, so a reset pin reaches only its synchronizer's own flops, which are not on a chain"

# scan and test holds
[[inserted]]
hold = { test_mode = 0, scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches the chains after a first global placement; test mode and shift are off in the functional comparison"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# coverage exclusions
[[coverage.exclude]]
module = "sf_power_seq"
text = ["default: begin"]
reason = "the state codes 12 to 14 are never entered: reset gives OFF and every transition names a defined state"

