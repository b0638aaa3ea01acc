# Allocator, hardened once in fcc_top
include = "signoff/fcc_alloc.limits.toml"
design = "designs/fcc_alloc.json"

[files]
synth = "build/fcc_alloc/synth.v"
odb = "build/fcc_alloc/final.odb"
gds = "build/fcc_alloc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fcc_alloc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcc_alloc/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fcc_alloc/mbist.sdc"]

# Budgets at the allocator's pins, derived in the plan's budget document from
# the worst top-level path to each pin.
[[timing.port]]
name = ["gnt_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["res_*", "cpl_*", "slot_pop", "lend_ready", "rpq_*", "rpy_*", "owes_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.861]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["sweep_*", "mnt_*", "bist_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.861]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["rst_n", "mbist_mode"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.520]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["scan_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.366]
output_ns = [0.0, 0.366]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["clk"]
modes = ["func", "mbist"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/models/fakeregfile_128x64.sv"]

# The tiles' stage memories, for the top's bench only
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# rst_n and mbist_mode come from the top's synchronizers and are timed as
# synchronous inputs.
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "scan test mode, which the tester changes only with the clocks stopped"

# The partition has no clock gate or reset bypass of its own, so test_mode
# only stands at its pins to keep every level's test controls alike.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "a test control that the partition takes but does not need"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis"

# The top's M6 straps cross the allocator's M5 straps and drop a via at each
# crossing, so those points are its power sources. Written by
# signoff/partition_sources.py from the top's layout and this level's own.
[power]
sources.VDD = [["M5", 2.256, 1.272], ["M5", 2.256, 9.912], ["M5", 2.256, 18.552], ["M5", 2.256, 27.192], ["M5", 2.256, 35.832], ["M5", 2.256, 44.472], ["M5", 2.256, 53.112], ["M5", 2.256, 61.752], ["M5", 2.256, 70.392], ["M5", 2.256, 79.032], ["M5", 2.256, 87.672], ["M5", 2.256, 96.312], ["M5", 2.256, 104.952], ["M5", 2.256, 113.592], ["M5", 6.576, 1.272], ["M5", 6.576, 9.912], ["M5", 6.576, 18.552], ["M5", 6.576, 27.192], ["M5", 6.576, 35.832], ["M5", 6.576, 44.472], ["M5", 6.576, 53.112], ["M5", 6.576, 61.752], ["M5", 6.576, 70.392], ["M5", 6.576, 79.032], ["M5", 6.576, 87.672], ["M5", 6.576, 96.312], ["M5", 6.576, 104.952], ["M5", 6.576, 113.592], ["M5", 10.896, 1.272], ["M5", 10.896, 9.912], ["M5", 10.896, 18.552], ["M5", 10.896, 27.192], ["M5", 10.896, 35.832], ["M5", 10.896, 44.472], ["M5", 10.896, 53.112], ["M5", 10.896, 61.752], ["M5", 10.896, 70.392], ["M5", 10.896, 79.032], ["M5", 10.896, 87.672], ["M5", 10.896, 96.312], ["M5", 10.896, 104.952], ["M5", 10.896, 113.592], ["M5", 15.216, 1.272], ["M5", 15.216, 9.912], ["M5", 15.216, 18.552], ["M5", 15.216, 27.192], ["M5", 15.216, 35.832], ["M5", 15.216, 44.472], ["M5", 15.216, 53.112], ["M5", 15.216, 61.752], ["M5", 15.216, 70.392], ["M5", 15.216, 79.032], ["M5", 15.216, 87.672], ["M5", 15.216, 96.312], ["M5", 15.216, 104.952], ["M5", 15.216, 113.592], ["M5", 19.536, 1.272], ["M5", 19.536, 9.912], ["M5", 19.536, 18.552], ["M5", 19.536, 27.192], ["M5", 19.536, 35.832], ["M5", 19.536, 44.472], ["M5", 19.536, 53.112], ["M5", 19.536, 61.752], ["M5", 19.536, 70.392], ["M5", 19.536, 79.032], ["M5", 19.536, 87.672], ["M5", 19.536, 96.312], ["M5", 19.536, 104.952], ["M5", 19.536, 113.592], ["M5", 23.856, 1.272], ["M5", 23.856, 9.912], ["M5", 23.856, 18.552], ["M5", 23.856, 27.192], ["M5", 23.856, 35.832], ["M5", 23.856, 44.472], ["M5", 23.856, 53.112], ["M5", 23.856, 61.752], ["M5", 23.856, 70.392], ["M5", 23.856, 79.032], ["M5", 23.856, 87.672], ["M5", 23.856, 96.312], ["M5", 23.856, 104.952], ["M5", 23.856, 113.592], ["M5", 28.176, 1.272], ["M5", 28.176, 9.912], ["M5", 28.176, 18.552], ["M5", 28.176, 27.192], ["M5", 28.176, 35.832], ["M5", 28.176, 44.472], ["M5", 28.176, 53.112], ["M5", 28.176, 61.752], ["M5", 28.176, 70.392], ["M5", 28.176, 79.032], ["M5", 28.176, 87.672], ["M5", 28.176, 96.312], ["M5", 28.176, 104.952], ["M5", 28.176, 113.592], ["M5", 32.496, 1.272], ["M5", 32.496, 9.912], ["M5", 32.496, 18.552], ["M5", 32.496, 27.192], ["M5", 32.496, 35.832], ["M5", 32.496, 44.472], ["M5", 32.496, 53.112], ["M5", 32.496, 61.752], ["M5", 32.496, 70.392], ["M5", 32.496, 79.032], ["M5", 32.496, 87.672], ["M5", 32.496, 96.312], ["M5", 32.496, 104.952], ["M5", 32.496, 113.592], ["M5", 36.816, 1.272], ["M5", 36.816, 9.912], ["M5", 36.816, 18.552], ["M5", 36.816, 27.192], ["M5", 36.816, 35.832], ["M5", 36.816, 44.472], ["M5", 36.816, 53.112], ["M5", 36.816, 61.752], ["M5", 36.816, 70.392], ["M5", 36.816, 79.032], ["M5", 36.816, 87.672], ["M5", 36.816, 96.312], ["M5", 36.816, 104.952], ["M5", 36.816, 113.592], ["M5", 41.136, 1.272], ["M5", 41.136, 9.912], ["M5", 41.136, 18.552], ["M5", 41.136, 27.192], ["M5", 41.136, 35.832], ["M5", 41.136, 44.472], ["M5", 41.136, 53.112], ["M5", 41.136, 61.752], ["M5", 41.136, 70.392], ["M5", 41.136, 79.032], ["M5", 41.136, 87.672], ["M5", 41.136, 96.312], ["M5", 41.136, 104.952], ["M5", 41.136, 113.592], ["M5", 45.456, 1.272], ["M5", 45.456, 9.912], ["M5", 45.456, 18.552], ["M5", 45.456, 27.192], ["M5", 45.456, 35.832], ["M5", 45.456, 44.472], ["M5", 45.456, 53.112], ["M5", 45.456, 61.752], ["M5", 45.456, 70.392], ["M5", 45.456, 79.032], ["M5", 45.456, 87.672], ["M5", 45.456, 96.312], ["M5", 45.456, 104.952], ["M5", 45.456, 113.592], ["M5", 49.776, 1.272], ["M5", 49.776, 9.912], ["M5", 49.776, 18.552], ["M5", 49.776, 27.192], ["M5", 49.776, 35.832], ["M5", 49.776, 44.472], ["M5", 49.776, 53.112], ["M5", 49.776, 61.752], ["M5", 49.776, 70.392], ["M5", 49.776, 79.032], ["M5", 49.776, 87.672], ["M5", 49.776, 96.312], ["M5", 49.776, 104.952], ["M5", 49.776, 113.592], ["M5", 54.096, 1.272], ["M5", 54.096, 9.912], ["M5", 54.096, 18.552], ["M5", 54.096, 27.192], ["M5", 54.096, 35.832], ["M5", 54.096, 44.472], ["M5", 54.096, 53.112], ["M5", 54.096, 61.752], ["M5", 54.096, 70.392], ["M5", 54.096, 79.032], ["M5", 54.096, 87.672], ["M5", 54.096, 96.312], ["M5", 54.096, 104.952], ["M5", 54.096, 113.592]]
sources.VSS = [["M5", 2.064, 9.528], ["M5", 2.064, 18.168], ["M5", 2.064, 26.808], ["M5", 2.064, 35.448], ["M5", 2.064, 44.088], ["M5", 2.064, 52.728], ["M5", 2.064, 61.368], ["M5", 2.064, 70.008], ["M5", 2.064, 78.648], ["M5", 2.064, 87.288], ["M5", 2.064, 95.928], ["M5", 2.064, 104.568], ["M5", 2.064, 113.208], ["M5", 2.064, 121.848], ["M5", 6.384, 9.528], ["M5", 6.384, 18.168], ["M5", 6.384, 26.808], ["M5", 6.384, 35.448], ["M5", 6.384, 44.088], ["M5", 6.384, 52.728], ["M5", 6.384, 61.368], ["M5", 6.384, 70.008], ["M5", 6.384, 78.648], ["M5", 6.384, 87.288], ["M5", 6.384, 95.928], ["M5", 6.384, 104.568], ["M5", 6.384, 113.208], ["M5", 6.384, 121.848], ["M5", 10.704, 9.528], ["M5", 10.704, 18.168], ["M5", 10.704, 26.808], ["M5", 10.704, 35.448], ["M5", 10.704, 44.088], ["M5", 10.704, 52.728], ["M5", 10.704, 61.368], ["M5", 10.704, 70.008], ["M5", 10.704, 78.648], ["M5", 10.704, 87.288], ["M5", 10.704, 95.928], ["M5", 10.704, 104.568], ["M5", 10.704, 113.208], ["M5", 10.704, 121.848], ["M5", 15.024, 9.528], ["M5", 15.024, 18.168], ["M5", 15.024, 26.808], ["M5", 15.024, 35.448], ["M5", 15.024, 44.088], ["M5", 15.024, 52.728], ["M5", 15.024, 61.368], ["M5", 15.024, 70.008], ["M5", 15.024, 78.648], ["M5", 15.024, 87.288], ["M5", 15.024, 95.928], ["M5", 15.024, 104.568], ["M5", 15.024, 113.208], ["M5", 15.024, 121.848], ["M5", 19.344, 9.528], ["M5", 19.344, 18.168], ["M5", 19.344, 26.808], ["M5", 19.344, 35.448], ["M5", 19.344, 44.088], ["M5", 19.344, 52.728], ["M5", 19.344, 61.368], ["M5", 19.344, 70.008], ["M5", 19.344, 78.648], ["M5", 19.344, 87.288], ["M5", 19.344, 95.928], ["M5", 19.344, 104.568], ["M5", 19.344, 113.208], ["M5", 19.344, 121.848], ["M5", 23.664, 9.528], ["M5", 23.664, 18.168], ["M5", 23.664, 26.808], ["M5", 23.664, 35.448], ["M5", 23.664, 44.088], ["M5", 23.664, 52.728], ["M5", 23.664, 61.368], ["M5", 23.664, 70.008], ["M5", 23.664, 78.648], ["M5", 23.664, 87.288], ["M5", 23.664, 95.928], ["M5", 23.664, 104.568], ["M5", 23.664, 113.208], ["M5", 23.664, 121.848], ["M5", 27.984, 9.528], ["M5", 27.984, 18.168], ["M5", 27.984, 26.808], ["M5", 27.984, 35.448], ["M5", 27.984, 44.088], ["M5", 27.984, 52.728], ["M5", 27.984, 61.368], ["M5", 27.984, 70.008], ["M5", 27.984, 78.648], ["M5", 27.984, 87.288], ["M5", 27.984, 95.928], ["M5", 27.984, 104.568], ["M5", 27.984, 113.208], ["M5", 27.984, 121.848], ["M5", 32.304, 9.528], ["M5", 32.304, 18.168], ["M5", 32.304, 26.808], ["M5", 32.304, 35.448], ["M5", 32.304, 44.088], ["M5", 32.304, 52.728], ["M5", 32.304, 61.368], ["M5", 32.304, 70.008], ["M5", 32.304, 78.648], ["M5", 32.304, 87.288], ["M5", 32.304, 95.928], ["M5", 32.304, 104.568], ["M5", 32.304, 113.208], ["M5", 32.304, 121.848], ["M5", 36.624, 9.528], ["M5", 36.624, 18.168], ["M5", 36.624, 26.808], ["M5", 36.624, 35.448], ["M5", 36.624, 44.088], ["M5", 36.624, 52.728], ["M5", 36.624, 61.368], ["M5", 36.624, 70.008], ["M5", 36.624, 78.648], ["M5", 36.624, 87.288], ["M5", 36.624, 95.928], ["M5", 36.624, 104.568], ["M5", 36.624, 113.208], ["M5", 36.624, 121.848], ["M5", 40.944, 9.528], ["M5", 40.944, 18.168], ["M5", 40.944, 26.808], ["M5", 40.944, 35.448], ["M5", 40.944, 44.088], ["M5", 40.944, 52.728], ["M5", 40.944, 61.368], ["M5", 40.944, 70.008], ["M5", 40.944, 78.648], ["M5", 40.944, 87.288], ["M5", 40.944, 95.928], ["M5", 40.944, 104.568], ["M5", 40.944, 113.208], ["M5", 40.944, 121.848], ["M5", 45.264, 9.528], ["M5", 45.264, 18.168], ["M5", 45.264, 26.808], ["M5", 45.264, 35.448], ["M5", 45.264, 44.088], ["M5", 45.264, 52.728], ["M5", 45.264, 61.368], ["M5", 45.264, 70.008], ["M5", 45.264, 78.648], ["M5", 45.264, 87.288], ["M5", 45.264, 95.928], ["M5", 45.264, 104.568], ["M5", 45.264, 113.208], ["M5", 45.264, 121.848], ["M5", 49.584, 9.528], ["M5", 49.584, 18.168], ["M5", 49.584, 26.808], ["M5", 49.584, 35.448], ["M5", 49.584, 44.088], ["M5", 49.584, 52.728], ["M5", 49.584, 61.368], ["M5", 49.584, 70.008], ["M5", 49.584, 78.648], ["M5", 49.584, 87.288], ["M5", 49.584, 95.928], ["M5", 49.584, 104.568], ["M5", 49.584, 113.208], ["M5", 49.584, 121.848], ["M5", 53.904, 9.528], ["M5", 53.904, 18.168], ["M5", 53.904, 26.808], ["M5", 53.904, 35.448], ["M5", 53.904, 44.088], ["M5", 53.904, 52.728], ["M5", 53.904, 61.368], ["M5", 53.904, 70.008], ["M5", 53.904, 78.648], ["M5", 53.904, 87.288], ["M5", 53.904, 95.928], ["M5", 53.904, 104.568], ["M5", 53.904, 113.208], ["M5", 53.904, 121.848]]
