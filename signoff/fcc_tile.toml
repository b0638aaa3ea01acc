# Pool tile, hardened once and placed four times in fcc_top
include = "signoff/fcc_tile.limits.toml"
design = "designs/fcc_tile.json"

[files]
synth = "build/fcc_tile/synth.v"
odb = "build/fcc_tile/final.odb"
gds = "build/fcc_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fcc_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcc_tile/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fcc_tile/mbist.sdc"]

# Budgets at the tile's pins, one set for all four placements. The plan's
# budget document derives them from the worst top-level path to each pin.
[[timing.port]]
name = ["in_*", "ret_*", "cfg", "sweep_*", "ready", "mnt_*", "evt_*", "bist_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.861]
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
name = ["rst_n"]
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

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["rtl/models/fakeregfile_64x64.sv"]

# rst_n comes from the top's synchronizer and is timed as a synchronous
# input. The mode pins change only with the block idle.
[[crossing]]
scheme = "static"
from = ["test_mode", "mbist_mode"]
reason = "test controls that the tester sets before a test and holds through it"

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

# The top's M6 straps cross the tile's M5 straps and drop a via at each
# crossing, so those points are its power sources. The rows stand at the
# same places over all four copies (13 of them), and u_tile0's are taken.
# Written by signoff/partition_sources.py from the top's layout and this
# level's own.
[power]
sources.VDD = [["M5", 2.256, 1.272], ["M5", 2.256, 9.912], ["M5", 2.256, 18.552], ["M5", 2.256, 27.192], ["M5", 2.256, 35.832], ["M5", 2.256, 44.472], ["M5", 2.256, 53.112], ["M5", 2.256, 61.752], ["M5", 2.256, 70.392], ["M5", 2.256, 79.032], ["M5", 2.256, 87.672], ["M5", 2.256, 96.312], ["M5", 6.576, 1.272], ["M5", 6.576, 9.912], ["M5", 6.576, 18.552], ["M5", 6.576, 27.192], ["M5", 6.576, 35.832], ["M5", 6.576, 44.472], ["M5", 6.576, 53.112], ["M5", 6.576, 61.752], ["M5", 6.576, 70.392], ["M5", 6.576, 79.032], ["M5", 6.576, 87.672], ["M5", 6.576, 96.312], ["M5", 10.896, 1.272], ["M5", 10.896, 9.912], ["M5", 10.896, 18.552], ["M5", 10.896, 27.192], ["M5", 10.896, 35.832], ["M5", 10.896, 44.472], ["M5", 10.896, 53.112], ["M5", 10.896, 61.752], ["M5", 10.896, 70.392], ["M5", 10.896, 79.032], ["M5", 10.896, 87.672], ["M5", 10.896, 96.312], ["M5", 15.216, 1.272], ["M5", 15.216, 9.912], ["M5", 15.216, 18.552], ["M5", 15.216, 27.192], ["M5", 15.216, 35.832], ["M5", 15.216, 44.472], ["M5", 15.216, 53.112], ["M5", 15.216, 61.752], ["M5", 15.216, 70.392], ["M5", 15.216, 79.032], ["M5", 15.216, 87.672], ["M5", 15.216, 96.312], ["M5", 19.536, 1.272], ["M5", 19.536, 9.912], ["M5", 19.536, 18.552], ["M5", 19.536, 27.192], ["M5", 19.536, 35.832], ["M5", 19.536, 44.472], ["M5", 19.536, 53.112], ["M5", 19.536, 61.752], ["M5", 19.536, 70.392], ["M5", 19.536, 79.032], ["M5", 19.536, 87.672], ["M5", 19.536, 96.312], ["M5", 23.856, 1.272], ["M5", 23.856, 9.912], ["M5", 23.856, 18.552], ["M5", 23.856, 27.192], ["M5", 23.856, 35.832], ["M5", 23.856, 44.472], ["M5", 23.856, 53.112], ["M5", 23.856, 61.752], ["M5", 23.856, 70.392], ["M5", 23.856, 79.032], ["M5", 23.856, 87.672], ["M5", 23.856, 96.312], ["M5", 28.176, 1.272], ["M5", 28.176, 9.912], ["M5", 28.176, 18.552], ["M5", 28.176, 27.192], ["M5", 28.176, 35.832], ["M5", 28.176, 44.472], ["M5", 28.176, 53.112], ["M5", 28.176, 61.752], ["M5", 28.176, 70.392], ["M5", 28.176, 79.032], ["M5", 28.176, 87.672], ["M5", 28.176, 96.312], ["M5", 32.496, 1.272], ["M5", 32.496, 9.912], ["M5", 32.496, 18.552], ["M5", 32.496, 27.192], ["M5", 32.496, 35.832], ["M5", 32.496, 44.472], ["M5", 32.496, 53.112], ["M5", 32.496, 61.752], ["M5", 32.496, 70.392], ["M5", 32.496, 79.032], ["M5", 32.496, 87.672], ["M5", 32.496, 96.312], ["M5", 36.816, 1.272], ["M5", 36.816, 9.912], ["M5", 36.816, 18.552], ["M5", 36.816, 27.192], ["M5", 36.816, 35.832], ["M5", 36.816, 44.472], ["M5", 36.816, 53.112], ["M5", 36.816, 61.752], ["M5", 36.816, 70.392], ["M5", 36.816, 79.032], ["M5", 36.816, 87.672], ["M5", 36.816, 96.312], ["M5", 41.136, 1.272], ["M5", 41.136, 9.912], ["M5", 41.136, 18.552], ["M5", 41.136, 27.192], ["M5", 41.136, 35.832], ["M5", 41.136, 44.472], ["M5", 41.136, 53.112], ["M5", 41.136, 61.752], ["M5", 41.136, 70.392], ["M5", 41.136, 79.032], ["M5", 41.136, 87.672], ["M5", 41.136, 96.312], ["M5", 45.456, 1.272], ["M5", 45.456, 9.912], ["M5", 45.456, 18.552], ["M5", 45.456, 27.192], ["M5", 45.456, 35.832], ["M5", 45.456, 44.472], ["M5", 45.456, 53.112], ["M5", 45.456, 61.752], ["M5", 45.456, 70.392], ["M5", 45.456, 79.032], ["M5", 45.456, 87.672], ["M5", 45.456, 96.312], ["M5", 49.776, 1.272], ["M5", 49.776, 9.912], ["M5", 49.776, 18.552], ["M5", 49.776, 27.192], ["M5", 49.776, 35.832], ["M5", 49.776, 44.472], ["M5", 49.776, 53.112], ["M5", 49.776, 61.752], ["M5", 49.776, 70.392], ["M5", 49.776, 79.032], ["M5", 49.776, 87.672], ["M5", 49.776, 96.312], ["M5", 54.096, 1.272], ["M5", 54.096, 9.912], ["M5", 54.096, 18.552], ["M5", 54.096, 27.192], ["M5", 54.096, 35.832], ["M5", 54.096, 44.472], ["M5", 54.096, 53.112], ["M5", 54.096, 61.752], ["M5", 54.096, 70.392], ["M5", 54.096, 79.032], ["M5", 54.096, 87.672], ["M5", 54.096, 96.312], ["M5", 58.416, 1.272], ["M5", 58.416, 9.912], ["M5", 58.416, 18.552], ["M5", 58.416, 27.192], ["M5", 58.416, 35.832], ["M5", 58.416, 44.472], ["M5", 58.416, 53.112], ["M5", 58.416, 61.752], ["M5", 58.416, 70.392], ["M5", 58.416, 79.032], ["M5", 58.416, 87.672], ["M5", 58.416, 96.312], ["M5", 62.736, 1.272], ["M5", 62.736, 9.912], ["M5", 62.736, 18.552], ["M5", 62.736, 27.192], ["M5", 62.736, 35.832], ["M5", 62.736, 44.472], ["M5", 62.736, 53.112], ["M5", 62.736, 61.752], ["M5", 62.736, 70.392], ["M5", 62.736, 79.032], ["M5", 62.736, 87.672], ["M5", 62.736, 96.312], ["M5", 67.056, 1.272], ["M5", 67.056, 9.912], ["M5", 67.056, 18.552], ["M5", 67.056, 27.192], ["M5", 67.056, 35.832], ["M5", 67.056, 44.472], ["M5", 67.056, 53.112], ["M5", 67.056, 61.752], ["M5", 67.056, 70.392], ["M5", 67.056, 79.032], ["M5", 67.056, 87.672], ["M5", 67.056, 96.312], ["M5", 71.376, 1.272], ["M5", 71.376, 9.912], ["M5", 71.376, 18.552], ["M5", 71.376, 27.192], ["M5", 71.376, 35.832], ["M5", 71.376, 44.472], ["M5", 71.376, 53.112], ["M5", 71.376, 61.752], ["M5", 71.376, 70.392], ["M5", 71.376, 79.032], ["M5", 71.376, 87.672], ["M5", 71.376, 96.312], ["M5", 75.696, 1.272], ["M5", 75.696, 9.912], ["M5", 75.696, 18.552], ["M5", 75.696, 27.192], ["M5", 75.696, 35.832], ["M5", 75.696, 44.472], ["M5", 75.696, 53.112], ["M5", 75.696, 61.752], ["M5", 75.696, 70.392], ["M5", 75.696, 79.032], ["M5", 75.696, 87.672], ["M5", 75.696, 96.312], ["M5", 80.016, 1.272], ["M5", 80.016, 9.912], ["M5", 80.016, 18.552], ["M5", 80.016, 27.192], ["M5", 80.016, 35.832], ["M5", 80.016, 44.472], ["M5", 80.016, 53.112], ["M5", 80.016, 61.752], ["M5", 80.016, 70.392], ["M5", 80.016, 79.032], ["M5", 80.016, 87.672], ["M5", 80.016, 96.312], ["M5", 84.336, 1.272], ["M5", 84.336, 9.912], ["M5", 84.336, 18.552], ["M5", 84.336, 27.192], ["M5", 84.336, 35.832], ["M5", 84.336, 44.472], ["M5", 84.336, 53.112], ["M5", 84.336, 61.752], ["M5", 84.336, 70.392], ["M5", 84.336, 79.032], ["M5", 84.336, 87.672], ["M5", 84.336, 96.312], ["M5", 88.656, 1.272], ["M5", 88.656, 9.912], ["M5", 88.656, 18.552], ["M5", 88.656, 27.192], ["M5", 88.656, 35.832], ["M5", 88.656, 44.472], ["M5", 88.656, 53.112], ["M5", 88.656, 61.752], ["M5", 88.656, 70.392], ["M5", 88.656, 79.032], ["M5", 88.656, 87.672], ["M5", 88.656, 96.312], ["M5", 92.976, 1.272], ["M5", 92.976, 9.912], ["M5", 92.976, 18.552], ["M5", 92.976, 27.192], ["M5", 92.976, 35.832], ["M5", 92.976, 44.472], ["M5", 92.976, 53.112], ["M5", 92.976, 61.752], ["M5", 92.976, 70.392], ["M5", 92.976, 79.032], ["M5", 92.976, 87.672], ["M5", 92.976, 96.312], ["M5", 97.296, 1.272], ["M5", 97.296, 9.912], ["M5", 97.296, 18.552], ["M5", 97.296, 27.192], ["M5", 97.296, 35.832], ["M5", 97.296, 44.472], ["M5", 97.296, 53.112], ["M5", 97.296, 61.752], ["M5", 97.296, 70.392], ["M5", 97.296, 79.032], ["M5", 97.296, 87.672], ["M5", 97.296, 96.312], ["M5", 101.616, 1.272], ["M5", 101.616, 9.912], ["M5", 101.616, 18.552], ["M5", 101.616, 27.192], ["M5", 101.616, 35.832], ["M5", 101.616, 44.472], ["M5", 101.616, 53.112], ["M5", 101.616, 61.752], ["M5", 101.616, 70.392], ["M5", 101.616, 79.032], ["M5", 101.616, 87.672], ["M5", 101.616, 96.312], ["M5", 105.936, 1.272], ["M5", 105.936, 9.912], ["M5", 105.936, 18.552], ["M5", 105.936, 27.192], ["M5", 105.936, 35.832], ["M5", 105.936, 44.472], ["M5", 105.936, 53.112], ["M5", 105.936, 61.752], ["M5", 105.936, 70.392], ["M5", 105.936, 79.032], ["M5", 105.936, 87.672], ["M5", 105.936, 96.312], ["M5", 110.256, 1.272], ["M5", 110.256, 9.912], ["M5", 110.256, 18.552], ["M5", 110.256, 27.192], ["M5", 110.256, 35.832], ["M5", 110.256, 44.472], ["M5", 110.256, 53.112], ["M5", 110.256, 61.752], ["M5", 110.256, 70.392], ["M5", 110.256, 79.032], ["M5", 110.256, 87.672], ["M5", 110.256, 96.312], ["M5", 114.576, 1.272], ["M5", 114.576, 9.912], ["M5", 114.576, 18.552], ["M5", 114.576, 27.192], ["M5", 114.576, 35.832], ["M5", 114.576, 44.472], ["M5", 114.576, 53.112], ["M5", 114.576, 61.752], ["M5", 114.576, 70.392], ["M5", 114.576, 79.032], ["M5", 114.576, 87.672], ["M5", 114.576, 96.312], ["M5", 118.896, 1.272], ["M5", 118.896, 9.912], ["M5", 118.896, 18.552], ["M5", 118.896, 27.192], ["M5", 118.896, 35.832], ["M5", 118.896, 44.472], ["M5", 118.896, 53.112], ["M5", 118.896, 61.752], ["M5", 118.896, 70.392], ["M5", 118.896, 79.032], ["M5", 118.896, 87.672], ["M5", 118.896, 96.312], ["M5", 123.216, 1.272], ["M5", 123.216, 9.912], ["M5", 123.216, 18.552], ["M5", 123.216, 27.192], ["M5", 123.216, 35.832], ["M5", 123.216, 44.472], ["M5", 123.216, 53.112], ["M5", 123.216, 61.752], ["M5", 123.216, 70.392], ["M5", 123.216, 79.032], ["M5", 123.216, 87.672], ["M5", 123.216, 96.312], ["M5", 127.536, 1.272], ["M5", 127.536, 9.912], ["M5", 127.536, 18.552], ["M5", 127.536, 27.192], ["M5", 127.536, 35.832], ["M5", 127.536, 44.472], ["M5", 127.536, 53.112], ["M5", 127.536, 61.752], ["M5", 127.536, 70.392], ["M5", 127.536, 79.032], ["M5", 127.536, 87.672], ["M5", 127.536, 96.312], ["M5", 131.856, 1.272], ["M5", 131.856, 9.912], ["M5", 131.856, 18.552], ["M5", 131.856, 27.192], ["M5", 131.856, 35.832], ["M5", 131.856, 44.472], ["M5", 131.856, 53.112], ["M5", 131.856, 61.752], ["M5", 131.856, 70.392], ["M5", 131.856, 79.032], ["M5", 131.856, 87.672], ["M5", 131.856, 96.312], ["M5", 136.176, 1.272], ["M5", 136.176, 9.912], ["M5", 136.176, 18.552], ["M5", 136.176, 27.192], ["M5", 136.176, 35.832], ["M5", 136.176, 44.472], ["M5", 136.176, 53.112], ["M5", 136.176, 61.752], ["M5", 136.176, 70.392], ["M5", 136.176, 79.032], ["M5", 136.176, 87.672], ["M5", 136.176, 96.312], ["M5", 140.496, 1.272], ["M5", 140.496, 9.912], ["M5", 140.496, 18.552], ["M5", 140.496, 27.192], ["M5", 140.496, 35.832], ["M5", 140.496, 44.472], ["M5", 140.496, 53.112], ["M5", 140.496, 61.752], ["M5", 140.496, 70.392], ["M5", 140.496, 79.032], ["M5", 140.496, 87.672], ["M5", 140.496, 96.312], ["M5", 144.816, 1.272], ["M5", 144.816, 9.912], ["M5", 144.816, 18.552], ["M5", 144.816, 27.192], ["M5", 144.816, 35.832], ["M5", 144.816, 44.472], ["M5", 144.816, 53.112], ["M5", 144.816, 61.752], ["M5", 144.816, 70.392], ["M5", 144.816, 79.032], ["M5", 144.816, 87.672], ["M5", 144.816, 96.312], ["M5", 149.136, 1.272], ["M5", 149.136, 9.912], ["M5", 149.136, 18.552], ["M5", 149.136, 27.192], ["M5", 149.136, 35.832], ["M5", 149.136, 44.472], ["M5", 149.136, 53.112], ["M5", 149.136, 61.752], ["M5", 149.136, 70.392], ["M5", 149.136, 79.032], ["M5", 149.136, 87.672], ["M5", 149.136, 96.312], ["M5", 153.456, 1.272], ["M5", 153.456, 9.912], ["M5", 153.456, 18.552], ["M5", 153.456, 27.192], ["M5", 153.456, 35.832], ["M5", 153.456, 44.472], ["M5", 153.456, 53.112], ["M5", 153.456, 61.752], ["M5", 153.456, 70.392], ["M5", 153.456, 79.032], ["M5", 153.456, 87.672], ["M5", 153.456, 96.312]]
sources.VSS = [["M5", 2.064, 9.528], ["M5", 2.064, 18.168], ["M5", 2.064, 26.808], ["M5", 2.064, 35.448], ["M5", 2.064, 44.088], ["M5", 2.064, 52.728], ["M5", 2.064, 61.368], ["M5", 2.064, 70.008], ["M5", 2.064, 78.648], ["M5", 2.064, 87.288], ["M5", 2.064, 95.928], ["M5", 2.064, 104.568], ["M5", 6.384, 9.528], ["M5", 6.384, 18.168], ["M5", 6.384, 26.808], ["M5", 6.384, 35.448], ["M5", 6.384, 44.088], ["M5", 6.384, 52.728], ["M5", 6.384, 61.368], ["M5", 6.384, 70.008], ["M5", 6.384, 78.648], ["M5", 6.384, 87.288], ["M5", 6.384, 95.928], ["M5", 6.384, 104.568], ["M5", 10.704, 9.528], ["M5", 10.704, 18.168], ["M5", 10.704, 26.808], ["M5", 10.704, 35.448], ["M5", 10.704, 44.088], ["M5", 10.704, 52.728], ["M5", 10.704, 61.368], ["M5", 10.704, 70.008], ["M5", 10.704, 78.648], ["M5", 10.704, 87.288], ["M5", 10.704, 95.928], ["M5", 10.704, 104.568], ["M5", 15.024, 9.528], ["M5", 15.024, 18.168], ["M5", 15.024, 26.808], ["M5", 15.024, 35.448], ["M5", 15.024, 44.088], ["M5", 15.024, 52.728], ["M5", 15.024, 61.368], ["M5", 15.024, 70.008], ["M5", 15.024, 78.648], ["M5", 15.024, 87.288], ["M5", 15.024, 95.928], ["M5", 15.024, 104.568], ["M5", 19.344, 9.528], ["M5", 19.344, 18.168], ["M5", 19.344, 26.808], ["M5", 19.344, 35.448], ["M5", 19.344, 44.088], ["M5", 19.344, 52.728], ["M5", 19.344, 61.368], ["M5", 19.344, 70.008], ["M5", 19.344, 78.648], ["M5", 19.344, 87.288], ["M5", 19.344, 95.928], ["M5", 19.344, 104.568], ["M5", 23.664, 9.528], ["M5", 23.664, 18.168], ["M5", 23.664, 26.808], ["M5", 23.664, 35.448], ["M5", 23.664, 44.088], ["M5", 23.664, 52.728], ["M5", 23.664, 61.368], ["M5", 23.664, 70.008], ["M5", 23.664, 78.648], ["M5", 23.664, 87.288], ["M5", 23.664, 95.928], ["M5", 23.664, 104.568], ["M5", 27.984, 9.528], ["M5", 27.984, 18.168], ["M5", 27.984, 26.808], ["M5", 27.984, 35.448], ["M5", 27.984, 44.088], ["M5", 27.984, 52.728], ["M5", 27.984, 61.368], ["M5", 27.984, 70.008], ["M5", 27.984, 78.648], ["M5", 27.984, 87.288], ["M5", 27.984, 95.928], ["M5", 27.984, 104.568], ["M5", 32.304, 9.528], ["M5", 32.304, 18.168], ["M5", 32.304, 26.808], ["M5", 32.304, 35.448], ["M5", 32.304, 44.088], ["M5", 32.304, 52.728], ["M5", 32.304, 61.368], ["M5", 32.304, 70.008], ["M5", 32.304, 78.648], ["M5", 32.304, 87.288], ["M5", 32.304, 95.928], ["M5", 32.304, 104.568], ["M5", 36.624, 9.528], ["M5", 36.624, 18.168], ["M5", 36.624, 26.808], ["M5", 36.624, 35.448], ["M5", 36.624, 44.088], ["M5", 36.624, 52.728], ["M5", 36.624, 61.368], ["M5", 36.624, 70.008], ["M5", 36.624, 78.648], ["M5", 36.624, 87.288], ["M5", 36.624, 95.928], ["M5", 36.624, 104.568], ["M5", 40.944, 9.528], ["M5", 40.944, 18.168], ["M5", 40.944, 26.808], ["M5", 40.944, 35.448], ["M5", 40.944, 44.088], ["M5", 40.944, 52.728], ["M5", 40.944, 61.368], ["M5", 40.944, 70.008], ["M5", 40.944, 78.648], ["M5", 40.944, 87.288], ["M5", 40.944, 95.928], ["M5", 40.944, 104.568], ["M5", 45.264, 9.528], ["M5", 45.264, 18.168], ["M5", 45.264, 26.808], ["M5", 45.264, 35.448], ["M5", 45.264, 44.088], ["M5", 45.264, 52.728], ["M5", 45.264, 61.368], ["M5", 45.264, 70.008], ["M5", 45.264, 78.648], ["M5", 45.264, 87.288], ["M5", 45.264, 95.928], ["M5", 45.264, 104.568], ["M5", 49.584, 9.528], ["M5", 49.584, 18.168], ["M5", 49.584, 26.808], ["M5", 49.584, 35.448], ["M5", 49.584, 44.088], ["M5", 49.584, 52.728], ["M5", 49.584, 61.368], ["M5", 49.584, 70.008], ["M5", 49.584, 78.648], ["M5", 49.584, 87.288], ["M5", 49.584, 95.928], ["M5", 49.584, 104.568], ["M5", 53.904, 9.528], ["M5", 53.904, 18.168], ["M5", 53.904, 26.808], ["M5", 53.904, 35.448], ["M5", 53.904, 44.088], ["M5", 53.904, 52.728], ["M5", 53.904, 61.368], ["M5", 53.904, 70.008], ["M5", 53.904, 78.648], ["M5", 53.904, 87.288], ["M5", 53.904, 95.928], ["M5", 53.904, 104.568], ["M5", 58.224, 9.528], ["M5", 58.224, 18.168], ["M5", 58.224, 26.808], ["M5", 58.224, 35.448], ["M5", 58.224, 44.088], ["M5", 58.224, 52.728], ["M5", 58.224, 61.368], ["M5", 58.224, 70.008], ["M5", 58.224, 78.648], ["M5", 58.224, 87.288], ["M5", 58.224, 95.928], ["M5", 58.224, 104.568], ["M5", 62.544, 9.528], ["M5", 62.544, 18.168], ["M5", 62.544, 26.808], ["M5", 62.544, 35.448], ["M5", 62.544, 44.088], ["M5", 62.544, 52.728], ["M5", 62.544, 61.368], ["M5", 62.544, 70.008], ["M5", 62.544, 78.648], ["M5", 62.544, 87.288], ["M5", 62.544, 95.928], ["M5", 62.544, 104.568], ["M5", 66.864, 9.528], ["M5", 66.864, 18.168], ["M5", 66.864, 26.808], ["M5", 66.864, 35.448], ["M5", 66.864, 44.088], ["M5", 66.864, 52.728], ["M5", 66.864, 61.368], ["M5", 66.864, 70.008], ["M5", 66.864, 78.648], ["M5", 66.864, 87.288], ["M5", 66.864, 95.928], ["M5", 66.864, 104.568], ["M5", 71.184, 9.528], ["M5", 71.184, 18.168], ["M5", 71.184, 26.808], ["M5", 71.184, 35.448], ["M5", 71.184, 44.088], ["M5", 71.184, 52.728], ["M5", 71.184, 61.368], ["M5", 71.184, 70.008], ["M5", 71.184, 78.648], ["M5", 71.184, 87.288], ["M5", 71.184, 95.928], ["M5", 71.184, 104.568], ["M5", 75.504, 9.528], ["M5", 75.504, 18.168], ["M5", 75.504, 26.808], ["M5", 75.504, 35.448], ["M5", 75.504, 44.088], ["M5", 75.504, 52.728], ["M5", 75.504, 61.368], ["M5", 75.504, 70.008], ["M5", 75.504, 78.648], ["M5", 75.504, 87.288], ["M5", 75.504, 95.928], ["M5", 75.504, 104.568], ["M5", 79.824, 9.528], ["M5", 79.824, 18.168], ["M5", 79.824, 26.808], ["M5", 79.824, 35.448], ["M5", 79.824, 44.088], ["M5", 79.824, 52.728], ["M5", 79.824, 61.368], ["M5", 79.824, 70.008], ["M5", 79.824, 78.648], ["M5", 79.824, 87.288], ["M5", 79.824, 95.928], ["M5", 79.824, 104.568], ["M5", 84.144, 9.528], ["M5", 84.144, 18.168], ["M5", 84.144, 26.808], ["M5", 84.144, 35.448], ["M5", 84.144, 44.088], ["M5", 84.144, 52.728], ["M5", 84.144, 61.368], ["M5", 84.144, 70.008], ["M5", 84.144, 78.648], ["M5", 84.144, 87.288], ["M5", 84.144, 95.928], ["M5", 84.144, 104.568], ["M5", 88.464, 9.528], ["M5", 88.464, 18.168], ["M5", 88.464, 26.808], ["M5", 88.464, 35.448], ["M5", 88.464, 44.088], ["M5", 88.464, 52.728], ["M5", 88.464, 61.368], ["M5", 88.464, 70.008], ["M5", 88.464, 78.648], ["M5", 88.464, 87.288], ["M5", 88.464, 95.928], ["M5", 88.464, 104.568], ["M5", 92.784, 9.528], ["M5", 92.784, 18.168], ["M5", 92.784, 26.808], ["M5", 92.784, 35.448], ["M5", 92.784, 44.088], ["M5", 92.784, 52.728], ["M5", 92.784, 61.368], ["M5", 92.784, 70.008], ["M5", 92.784, 78.648], ["M5", 92.784, 87.288], ["M5", 92.784, 95.928], ["M5", 92.784, 104.568], ["M5", 97.104, 9.528], ["M5", 97.104, 18.168], ["M5", 97.104, 26.808], ["M5", 97.104, 35.448], ["M5", 97.104, 44.088], ["M5", 97.104, 52.728], ["M5", 97.104, 61.368], ["M5", 97.104, 70.008], ["M5", 97.104, 78.648], ["M5", 97.104, 87.288], ["M5", 97.104, 95.928], ["M5", 97.104, 104.568], ["M5", 101.424, 9.528], ["M5", 101.424, 18.168], ["M5", 101.424, 26.808], ["M5", 101.424, 35.448], ["M5", 101.424, 44.088], ["M5", 101.424, 52.728], ["M5", 101.424, 61.368], ["M5", 101.424, 70.008], ["M5", 101.424, 78.648], ["M5", 101.424, 87.288], ["M5", 101.424, 95.928], ["M5", 101.424, 104.568], ["M5", 105.744, 9.528], ["M5", 105.744, 18.168], ["M5", 105.744, 26.808], ["M5", 105.744, 35.448], ["M5", 105.744, 44.088], ["M5", 105.744, 52.728], ["M5", 105.744, 61.368], ["M5", 105.744, 70.008], ["M5", 105.744, 78.648], ["M5", 105.744, 87.288], ["M5", 105.744, 95.928], ["M5", 105.744, 104.568], ["M5", 110.064, 9.528], ["M5", 110.064, 18.168], ["M5", 110.064, 26.808], ["M5", 110.064, 35.448], ["M5", 110.064, 44.088], ["M5", 110.064, 52.728], ["M5", 110.064, 61.368], ["M5", 110.064, 70.008], ["M5", 110.064, 78.648], ["M5", 110.064, 87.288], ["M5", 110.064, 95.928], ["M5", 110.064, 104.568], ["M5", 114.384, 9.528], ["M5", 114.384, 18.168], ["M5", 114.384, 26.808], ["M5", 114.384, 35.448], ["M5", 114.384, 44.088], ["M5", 114.384, 52.728], ["M5", 114.384, 61.368], ["M5", 114.384, 70.008], ["M5", 114.384, 78.648], ["M5", 114.384, 87.288], ["M5", 114.384, 95.928], ["M5", 114.384, 104.568], ["M5", 118.704, 9.528], ["M5", 118.704, 18.168], ["M5", 118.704, 26.808], ["M5", 118.704, 35.448], ["M5", 118.704, 44.088], ["M5", 118.704, 52.728], ["M5", 118.704, 61.368], ["M5", 118.704, 70.008], ["M5", 118.704, 78.648], ["M5", 118.704, 87.288], ["M5", 118.704, 95.928], ["M5", 118.704, 104.568], ["M5", 123.024, 9.528], ["M5", 123.024, 18.168], ["M5", 123.024, 26.808], ["M5", 123.024, 35.448], ["M5", 123.024, 44.088], ["M5", 123.024, 52.728], ["M5", 123.024, 61.368], ["M5", 123.024, 70.008], ["M5", 123.024, 78.648], ["M5", 123.024, 87.288], ["M5", 123.024, 95.928], ["M5", 123.024, 104.568], ["M5", 127.344, 9.528], ["M5", 127.344, 18.168], ["M5", 127.344, 26.808], ["M5", 127.344, 35.448], ["M5", 127.344, 44.088], ["M5", 127.344, 52.728], ["M5", 127.344, 61.368], ["M5", 127.344, 70.008], ["M5", 127.344, 78.648], ["M5", 127.344, 87.288], ["M5", 127.344, 95.928], ["M5", 127.344, 104.568], ["M5", 131.664, 9.528], ["M5", 131.664, 18.168], ["M5", 131.664, 26.808], ["M5", 131.664, 35.448], ["M5", 131.664, 44.088], ["M5", 131.664, 52.728], ["M5", 131.664, 61.368], ["M5", 131.664, 70.008], ["M5", 131.664, 78.648], ["M5", 131.664, 87.288], ["M5", 131.664, 95.928], ["M5", 131.664, 104.568], ["M5", 135.984, 9.528], ["M5", 135.984, 18.168], ["M5", 135.984, 26.808], ["M5", 135.984, 35.448], ["M5", 135.984, 44.088], ["M5", 135.984, 52.728], ["M5", 135.984, 61.368], ["M5", 135.984, 70.008], ["M5", 135.984, 78.648], ["M5", 135.984, 87.288], ["M5", 135.984, 95.928], ["M5", 135.984, 104.568], ["M5", 140.304, 9.528], ["M5", 140.304, 18.168], ["M5", 140.304, 26.808], ["M5", 140.304, 35.448], ["M5", 140.304, 44.088], ["M5", 140.304, 52.728], ["M5", 140.304, 61.368], ["M5", 140.304, 70.008], ["M5", 140.304, 78.648], ["M5", 140.304, 87.288], ["M5", 140.304, 95.928], ["M5", 140.304, 104.568], ["M5", 144.624, 9.528], ["M5", 144.624, 18.168], ["M5", 144.624, 26.808], ["M5", 144.624, 35.448], ["M5", 144.624, 44.088], ["M5", 144.624, 52.728], ["M5", 144.624, 61.368], ["M5", 144.624, 70.008], ["M5", 144.624, 78.648], ["M5", 144.624, 87.288], ["M5", 144.624, 95.928], ["M5", 144.624, 104.568], ["M5", 148.944, 9.528], ["M5", 148.944, 18.168], ["M5", 148.944, 26.808], ["M5", 148.944, 35.448], ["M5", 148.944, 44.088], ["M5", 148.944, 52.728], ["M5", 148.944, 61.368], ["M5", 148.944, 70.008], ["M5", 148.944, 78.648], ["M5", 148.944, 87.288], ["M5", 148.944, 95.928], ["M5", 148.944, 104.568], ["M5", 153.264, 9.528], ["M5", 153.264, 18.168], ["M5", 153.264, 26.808], ["M5", 153.264, 35.448], ["M5", 153.264, 44.088], ["M5", 153.264, 52.728], ["M5", 153.264, 61.368], ["M5", 153.264, 70.008], ["M5", 153.264, 78.648], ["M5", 153.264, 87.288], ["M5", 153.264, 95.928], ["M5", 153.264, 104.568]]
