include = "signoff/ccc.limits.toml"
design = "design.json"

# About 80,000 cells flat: the netlist simulations and the extraction take
# several times the default time-outs.
patience = 3

# The layout checks read the final database; -D stage=3_place reads the
# placed one while the later stages are built, -D work=build/NAME the
# results of a flow run made with WORK=build/NAME. The final database is
# the one after the ECO passes; -D variant=area reads the area pass made on
# it and -D variant=base the base route.
[vars]
stage = "6_final"
work = "build/flow"
variant = "eco"

[files]
synth = "$work/results/asap7/ccc/base/1_2_yosys.v"
odb = "$work/results/asap7/ccc/$variant/$stage.odb"
gds = "$work/results/asap7/ccc/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/mbist.sdc"]

# PORTS OUTSIDE THE SPECIFICATION'S MODES
# The specification budgets the streams in the at-speed modes, the ring in
# func and mbist, and the scan ports in shift. The SDCs give the other
# modes the same figures: scan ports at 40% of the clk period, the ring on
# clk at 40% where the test clock mux clocks it, and the streams as in func.
[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "ring_in*"
modes = ["shift", "capture"]
input_pct = [0, 40]

[[timing.port]]
name = "ring_out*"
modes = ["shift", "capture"]
output_pct = [0, 40]

[[timing.port]]
name = "event_*"
modes = ["shift"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

[[timing.port]]
name = "rate_*"
modes = ["shift"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = "miss_*"
modes = ["shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

# Every port, clocks included, is driven by a BUFx2 and loaded with 5 fF.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the 16 chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain crosses from clk to the ring domain or between distant flops"

[[allow]]
what = "unread_input"
names = ["fill_data[127]"]
reason = "the dirty bit of a filled context, which the fill clears, so the host's value is not read"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.*"]
to = ["u_regs.u_req_sync.first_stage"]
reason = "ring request level into the core, four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.*"]
to = ["u_ring.u_ack_sync.first_stage"]
reason = "core acknowledge level back to the ring node"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.*"]
to = ["u_mbist.u_start_sync.first_stage"]
reason = "memory-test start level from the TAP"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.*"]
to = ["u_tap.u_done_sync.first_stage"]
reason = "memory-test done level into the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_ring.access_address", "u_ring.access_data", "u_ring.access_write"]
reason = "ring request address and write data, held from before the request rises until the node sees the acknowledge fall, and read by the core only while its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold"]
to = ["u_ring.access_data"]
reason = "register read data, loaded once by each access and held until the next, taken by the ring node only once its synchronized acknowledge has fallen"

[[crossing]]
scheme = "qualified"
from = ["u_bank_ram_*.result_*", "u_pend_ram.result_*", "u_tag_ram_*.result_*"]
to = ["u_tap.data_shift"]
reason = "memory-test results, static once done is set, captured by the TAP only while its synchronized done is high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n", "trst_n"]
reason = "each reset asserts asynchronously and is released by its own synchronizer, in every mode"

# POWER
# Bumps at a 50 um pitch in a 5 x 4 array centred on the die, VDD and VSS
# alternating. The fakeram Liberty already counts
# 2.65 mW per macro with the clock running, so the 256x128 macros add
# 0.35 mW to reach 3.0 mW and the 256x64 macros, above their 1.5 mW
# already, get no entry.
[power]
workload = "test=workload,seed=1"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
mode = "func"
corner = "SS"
# Bump feed points, as flow/pdn.tcl writes them to ccc_bump_sources.toml in
# the results folder: three points on each M9 strap of the bump's supply
# under its 16 um pad
sources.VDD = [["M9", 23.492, 16.740], ["M9", 23.492, 22.740], ["M9", 23.492, 28.740], ["M9", 31.492, 16.740], ["M9", 31.492, 22.740], ["M9", 31.492, 28.740], ["M9", 23.492, 116.740], ["M9", 23.492, 122.740], ["M9", 23.492, 128.740], ["M9", 31.492, 116.740], ["M9", 31.492, 122.740], ["M9", 31.492, 128.740], ["M9", 73.492, 66.740], ["M9", 73.492, 72.740], ["M9", 73.492, 78.740], ["M9", 81.492, 66.740], ["M9", 81.492, 72.740], ["M9", 81.492, 78.740], ["M9", 73.492, 166.740], ["M9", 73.492, 172.740], ["M9", 73.492, 178.740], ["M9", 81.492, 166.740], ["M9", 81.492, 172.740], ["M9", 81.492, 178.740], ["M9", 123.492, 16.740], ["M9", 123.492, 22.740], ["M9", 123.492, 28.740], ["M9", 131.492, 16.740], ["M9", 131.492, 22.740], ["M9", 131.492, 28.740], ["M9", 123.492, 116.740], ["M9", 123.492, 122.740], ["M9", 123.492, 128.740], ["M9", 131.492, 116.740], ["M9", 131.492, 122.740], ["M9", 131.492, 128.740], ["M9", 173.492, 66.740], ["M9", 173.492, 72.740], ["M9", 173.492, 78.740], ["M9", 181.492, 66.740], ["M9", 181.492, 72.740], ["M9", 181.492, 78.740], ["M9", 173.492, 166.740], ["M9", 173.492, 172.740], ["M9", 173.492, 178.740], ["M9", 181.492, 166.740], ["M9", 181.492, 172.740], ["M9", 181.492, 178.740], ["M9", 223.492, 16.740], ["M9", 223.492, 22.740], ["M9", 223.492, 28.740], ["M9", 231.492, 16.740], ["M9", 231.492, 22.740], ["M9", 231.492, 28.740], ["M9", 223.492, 116.740], ["M9", 223.492, 122.740], ["M9", 223.492, 128.740], ["M9", 231.492, 116.740], ["M9", 231.492, 122.740], ["M9", 231.492, 128.740]]
sources.VSS = [["M9", 27.492, 66.740], ["M9", 27.492, 72.740], ["M9", 27.492, 78.740], ["M9", 35.492, 66.740], ["M9", 35.492, 72.740], ["M9", 35.492, 78.740], ["M9", 27.492, 166.740], ["M9", 27.492, 172.740], ["M9", 27.492, 178.740], ["M9", 35.492, 166.740], ["M9", 35.492, 172.740], ["M9", 35.492, 178.740], ["M9", 77.492, 16.740], ["M9", 77.492, 22.740], ["M9", 77.492, 28.740], ["M9", 85.492, 16.740], ["M9", 85.492, 22.740], ["M9", 85.492, 28.740], ["M9", 77.492, 116.740], ["M9", 77.492, 122.740], ["M9", 77.492, 128.740], ["M9", 85.492, 116.740], ["M9", 85.492, 122.740], ["M9", 85.492, 128.740], ["M9", 127.492, 66.740], ["M9", 127.492, 72.740], ["M9", 127.492, 78.740], ["M9", 135.492, 66.740], ["M9", 135.492, 72.740], ["M9", 135.492, 78.740], ["M9", 127.492, 166.740], ["M9", 127.492, 172.740], ["M9", 127.492, 178.740], ["M9", 135.492, 166.740], ["M9", 135.492, 172.740], ["M9", 135.492, 178.740], ["M9", 177.492, 16.740], ["M9", 177.492, 22.740], ["M9", 177.492, 28.740], ["M9", 185.492, 16.740], ["M9", 185.492, 22.740], ["M9", 185.492, 28.740], ["M9", 177.492, 116.740], ["M9", 177.492, 122.740], ["M9", 177.492, 128.740], ["M9", 185.492, 116.740], ["M9", 185.492, 122.740], ["M9", 185.492, 128.740], ["M9", 227.492, 66.740], ["M9", 227.492, 72.740], ["M9", 227.492, 78.740], ["M9", 235.492, 66.740], ["M9", 235.492, 72.740], ["M9", 235.492, 78.740], ["M9", 227.492, 166.740], ["M9", 227.492, 172.740], ["M9", 227.492, 178.740], ["M9", 235.492, 166.740], ["M9", 235.492, 172.740], ["M9", 235.492, 178.740]]
macro_mw.fakeram_256x128 = 0.35

# POWER WINDOW
# The workload's power window must run at the rated event rate
[[goal]]
figure = "bench_power_events_per_kcycle"
min = 1000

# HAND-OFF VIEWS
# The reference copies under handoff/ against the views that make handoff
# builds from the final database into $work/handoff
[[rebuilt]]
committed = "handoff/ccc.lef"
built = "$work/handoff/ccc.lef"

[[rebuilt]]
committed = "handoff/ccc_ss.lib"
built = "$work/handoff/ccc_ss.lib"

[[rebuilt]]
committed = "handoff/ccc_ff.lib"
built = "$work/handoff/ccc_ff.lib"
