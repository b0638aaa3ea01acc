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

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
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

# The top's M6 straps cross the tile's M5 straps and drop a via at each
# crossing, so those points are its power sources. On the 97.2 um tile
# each copy sits under 11 rows. The copies flipped north to south (u_tile2
# and u_tile3) see them at other heights. u_tile0's are taken here, since
# they gave the larger drop on an earlier outline (1.17% and 1.36% against
# 1.16% and 1.30% from u_tile2's, run R34); the two have not been compared
# on this outline.
# Written by signoff/partition_sources.py from the top's layout and this
# level's own.
[power]
sources.VDD = [["M5", 2.256, 5.592], ["M5", 2.256, 14.232], ["M5", 2.256, 22.872], ["M5", 2.256, 31.512], ["M5", 2.256, 40.152], ["M5", 2.256, 48.792], ["M5", 2.256, 57.432], ["M5", 2.256, 66.072], ["M5", 2.256, 74.712], ["M5", 2.256, 83.352], ["M5", 2.256, 91.992], ["M5", 2.400, 5.592], ["M5", 2.400, 14.232], ["M5", 2.400, 22.872], ["M5", 2.400, 31.512], ["M5", 2.400, 40.152], ["M5", 2.400, 48.792], ["M5", 2.400, 57.432], ["M5", 2.400, 66.072], ["M5", 2.400, 74.712], ["M5", 2.400, 83.352], ["M5", 2.400, 91.992], ["M5", 6.576, 5.592], ["M5", 6.576, 14.232], ["M5", 6.576, 22.872], ["M5", 6.576, 31.512], ["M5", 6.576, 40.152], ["M5", 6.576, 48.792], ["M5", 6.576, 57.432], ["M5", 6.576, 66.072], ["M5", 6.576, 74.712], ["M5", 6.576, 83.352], ["M5", 6.576, 91.992], ["M5", 6.720, 5.592], ["M5", 6.720, 14.232], ["M5", 6.720, 22.872], ["M5", 6.720, 31.512], ["M5", 6.720, 40.152], ["M5", 6.720, 48.792], ["M5", 6.720, 57.432], ["M5", 6.720, 66.072], ["M5", 6.720, 74.712], ["M5", 6.720, 83.352], ["M5", 6.720, 91.992], ["M5", 10.896, 5.592], ["M5", 10.896, 14.232], ["M5", 10.896, 22.872], ["M5", 10.896, 31.512], ["M5", 10.896, 40.152], ["M5", 10.896, 48.792], ["M5", 10.896, 57.432], ["M5", 10.896, 66.072], ["M5", 10.896, 74.712], ["M5", 10.896, 83.352], ["M5", 10.896, 91.992], ["M5", 15.216, 5.592], ["M5", 15.216, 14.232], ["M5", 15.216, 22.872], ["M5", 15.216, 31.512], ["M5", 15.216, 40.152], ["M5", 15.216, 48.792], ["M5", 15.216, 57.432], ["M5", 15.216, 66.072], ["M5", 15.216, 74.712], ["M5", 15.216, 83.352], ["M5", 15.216, 91.992], ["M5", 19.536, 5.592], ["M5", 19.536, 14.232], ["M5", 19.536, 22.872], ["M5", 19.536, 31.512], ["M5", 19.536, 40.152], ["M5", 19.536, 48.792], ["M5", 19.536, 57.432], ["M5", 19.536, 66.072], ["M5", 19.536, 74.712], ["M5", 19.536, 83.352], ["M5", 19.536, 91.992], ["M5", 23.856, 5.592], ["M5", 23.856, 14.232], ["M5", 23.856, 22.872], ["M5", 23.856, 31.512], ["M5", 23.856, 40.152], ["M5", 23.856, 48.792], ["M5", 23.856, 57.432], ["M5", 23.856, 66.072], ["M5", 23.856, 74.712], ["M5", 23.856, 83.352], ["M5", 23.856, 91.992], ["M5", 28.176, 5.592], ["M5", 28.176, 14.232], ["M5", 28.176, 22.872], ["M5", 28.176, 31.512], ["M5", 28.176, 40.152], ["M5", 28.176, 48.792], ["M5", 28.176, 57.432], ["M5", 28.176, 66.072], ["M5", 28.176, 74.712], ["M5", 28.176, 83.352], ["M5", 28.176, 91.992], ["M5", 28.320, 5.592], ["M5", 28.320, 14.232], ["M5", 28.320, 22.872], ["M5", 28.320, 31.512], ["M5", 28.320, 40.152], ["M5", 28.320, 48.792], ["M5", 28.320, 57.432], ["M5", 28.320, 66.072], ["M5", 28.320, 74.712], ["M5", 28.320, 83.352], ["M5", 28.320, 91.992], ["M5", 32.496, 5.592], ["M5", 32.496, 14.232], ["M5", 32.496, 22.872], ["M5", 32.496, 31.512], ["M5", 32.496, 40.152], ["M5", 32.496, 48.792], ["M5", 32.496, 57.432], ["M5", 32.496, 66.072], ["M5", 32.496, 74.712], ["M5", 32.496, 83.352], ["M5", 32.496, 91.992], ["M5", 32.640, 5.592], ["M5", 32.640, 14.232], ["M5", 32.640, 22.872], ["M5", 32.640, 31.512], ["M5", 32.640, 40.152], ["M5", 32.640, 48.792], ["M5", 32.640, 57.432], ["M5", 32.640, 66.072], ["M5", 32.640, 74.712], ["M5", 32.640, 83.352], ["M5", 32.640, 91.992], ["M5", 36.816, 5.592], ["M5", 36.816, 14.232], ["M5", 36.816, 22.872], ["M5", 36.816, 31.512], ["M5", 36.816, 40.152], ["M5", 36.816, 48.792], ["M5", 36.816, 57.432], ["M5", 36.816, 66.072], ["M5", 36.816, 74.712], ["M5", 36.816, 83.352], ["M5", 36.816, 91.992], ["M5", 41.136, 5.592], ["M5", 41.136, 14.232], ["M5", 41.136, 22.872], ["M5", 41.136, 31.512], ["M5", 41.136, 40.152], ["M5", 41.136, 48.792], ["M5", 41.136, 57.432], ["M5", 41.136, 66.072], ["M5", 41.136, 74.712], ["M5", 41.136, 83.352], ["M5", 41.136, 91.992], ["M5", 45.456, 5.592], ["M5", 45.456, 14.232], ["M5", 45.456, 22.872], ["M5", 45.456, 31.512], ["M5", 45.456, 40.152], ["M5", 45.456, 48.792], ["M5", 45.456, 57.432], ["M5", 45.456, 66.072], ["M5", 45.456, 74.712], ["M5", 45.456, 83.352], ["M5", 45.456, 91.992], ["M5", 49.776, 5.592], ["M5", 49.776, 14.232], ["M5", 49.776, 22.872], ["M5", 49.776, 31.512], ["M5", 49.776, 40.152], ["M5", 49.776, 48.792], ["M5", 49.776, 57.432], ["M5", 49.776, 66.072], ["M5", 49.776, 74.712], ["M5", 49.776, 83.352], ["M5", 49.776, 91.992], ["M5", 49.920, 5.592], ["M5", 49.920, 14.232], ["M5", 49.920, 22.872], ["M5", 49.920, 31.512], ["M5", 49.920, 40.152], ["M5", 49.920, 48.792], ["M5", 49.920, 57.432], ["M5", 49.920, 66.072], ["M5", 49.920, 74.712], ["M5", 49.920, 83.352], ["M5", 49.920, 91.992], ["M5", 54.096, 5.592], ["M5", 54.096, 14.232], ["M5", 54.096, 22.872], ["M5", 54.096, 31.512], ["M5", 54.096, 40.152], ["M5", 54.096, 48.792], ["M5", 54.096, 57.432], ["M5", 54.096, 66.072], ["M5", 54.096, 74.712], ["M5", 54.096, 83.352], ["M5", 54.096, 91.992], ["M5", 54.240, 5.592], ["M5", 54.240, 14.232], ["M5", 54.240, 22.872], ["M5", 54.240, 31.512], ["M5", 54.240, 40.152], ["M5", 54.240, 48.792], ["M5", 54.240, 57.432], ["M5", 54.240, 66.072], ["M5", 54.240, 74.712], ["M5", 54.240, 83.352], ["M5", 54.240, 91.992], ["M5", 58.416, 5.592], ["M5", 58.416, 14.232], ["M5", 58.416, 22.872], ["M5", 58.416, 31.512], ["M5", 58.416, 40.152], ["M5", 58.416, 48.792], ["M5", 58.416, 57.432], ["M5", 58.416, 66.072], ["M5", 58.416, 74.712], ["M5", 58.416, 83.352], ["M5", 58.416, 91.992], ["M5", 62.736, 5.592], ["M5", 62.736, 14.232], ["M5", 62.736, 22.872], ["M5", 62.736, 31.512], ["M5", 62.736, 40.152], ["M5", 62.736, 48.792], ["M5", 62.736, 57.432], ["M5", 62.736, 66.072], ["M5", 62.736, 74.712], ["M5", 62.736, 83.352], ["M5", 62.736, 91.992], ["M5", 67.056, 5.592], ["M5", 67.056, 14.232], ["M5", 67.056, 22.872], ["M5", 67.056, 31.512], ["M5", 67.056, 40.152], ["M5", 67.056, 48.792], ["M5", 67.056, 57.432], ["M5", 67.056, 66.072], ["M5", 67.056, 74.712], ["M5", 67.056, 83.352], ["M5", 67.056, 91.992], ["M5", 71.376, 5.592], ["M5", 71.376, 14.232], ["M5", 71.376, 22.872], ["M5", 71.376, 31.512], ["M5", 71.376, 40.152], ["M5", 71.376, 48.792], ["M5", 71.376, 57.432], ["M5", 71.376, 66.072], ["M5", 71.376, 74.712], ["M5", 71.376, 83.352], ["M5", 71.376, 91.992], ["M5", 75.696, 5.592], ["M5", 75.696, 14.232], ["M5", 75.696, 22.872], ["M5", 75.696, 31.512], ["M5", 75.696, 40.152], ["M5", 75.696, 48.792], ["M5", 75.696, 57.432], ["M5", 75.696, 66.072], ["M5", 75.696, 74.712], ["M5", 75.696, 83.352], ["M5", 75.696, 91.992], ["M5", 75.840, 5.592], ["M5", 75.840, 14.232], ["M5", 75.840, 22.872], ["M5", 75.840, 31.512], ["M5", 75.840, 40.152], ["M5", 75.840, 48.792], ["M5", 75.840, 57.432], ["M5", 75.840, 66.072], ["M5", 75.840, 74.712], ["M5", 75.840, 83.352], ["M5", 75.840, 91.992], ["M5", 80.016, 5.592], ["M5", 80.016, 14.232], ["M5", 80.016, 22.872], ["M5", 80.016, 31.512], ["M5", 80.016, 40.152], ["M5", 80.016, 48.792], ["M5", 80.016, 57.432], ["M5", 80.016, 66.072], ["M5", 80.016, 74.712], ["M5", 80.016, 83.352], ["M5", 80.016, 91.992], ["M5", 80.160, 5.592], ["M5", 80.160, 14.232], ["M5", 80.160, 22.872], ["M5", 80.160, 31.512], ["M5", 80.160, 40.152], ["M5", 80.160, 48.792], ["M5", 80.160, 57.432], ["M5", 80.160, 66.072], ["M5", 80.160, 74.712], ["M5", 80.160, 83.352], ["M5", 80.160, 91.992], ["M5", 84.336, 5.592], ["M5", 84.336, 14.232], ["M5", 84.336, 22.872], ["M5", 84.336, 31.512], ["M5", 84.336, 40.152], ["M5", 84.336, 48.792], ["M5", 84.336, 57.432], ["M5", 84.336, 66.072], ["M5", 84.336, 74.712], ["M5", 84.336, 83.352], ["M5", 84.336, 91.992], ["M5", 88.656, 5.592], ["M5", 88.656, 14.232], ["M5", 88.656, 22.872], ["M5", 88.656, 31.512], ["M5", 88.656, 40.152], ["M5", 88.656, 48.792], ["M5", 88.656, 57.432], ["M5", 88.656, 66.072], ["M5", 88.656, 74.712], ["M5", 88.656, 83.352], ["M5", 88.656, 91.992], ["M5", 92.976, 5.592], ["M5", 92.976, 14.232], ["M5", 92.976, 22.872], ["M5", 92.976, 31.512], ["M5", 92.976, 40.152], ["M5", 92.976, 48.792], ["M5", 92.976, 57.432], ["M5", 92.976, 66.072], ["M5", 92.976, 74.712], ["M5", 92.976, 83.352], ["M5", 92.976, 91.992], ["M5", 97.296, 5.592], ["M5", 97.296, 14.232], ["M5", 97.296, 22.872], ["M5", 97.296, 31.512], ["M5", 97.296, 40.152], ["M5", 97.296, 48.792], ["M5", 97.296, 57.432], ["M5", 97.296, 66.072], ["M5", 97.296, 74.712], ["M5", 97.296, 83.352], ["M5", 97.296, 91.992], ["M5", 101.616, 5.592], ["M5", 101.616, 14.232], ["M5", 101.616, 22.872], ["M5", 101.616, 31.512], ["M5", 101.616, 40.152], ["M5", 101.616, 48.792], ["M5", 101.616, 57.432], ["M5", 101.616, 66.072], ["M5", 101.616, 74.712], ["M5", 101.616, 83.352], ["M5", 101.616, 91.992], ["M5", 101.760, 5.592], ["M5", 101.760, 14.232], ["M5", 101.760, 22.872], ["M5", 101.760, 31.512], ["M5", 101.760, 40.152], ["M5", 101.760, 48.792], ["M5", 101.760, 57.432], ["M5", 101.760, 66.072], ["M5", 101.760, 74.712], ["M5", 101.760, 83.352], ["M5", 101.760, 91.992], ["M5", 105.936, 5.592], ["M5", 105.936, 14.232], ["M5", 105.936, 22.872], ["M5", 105.936, 31.512], ["M5", 105.936, 40.152], ["M5", 105.936, 48.792], ["M5", 105.936, 57.432], ["M5", 105.936, 66.072], ["M5", 105.936, 74.712], ["M5", 105.936, 83.352], ["M5", 105.936, 91.992], ["M5", 106.080, 5.592], ["M5", 106.080, 14.232], ["M5", 106.080, 22.872], ["M5", 106.080, 31.512], ["M5", 106.080, 40.152], ["M5", 106.080, 48.792], ["M5", 106.080, 57.432], ["M5", 106.080, 66.072], ["M5", 106.080, 74.712], ["M5", 106.080, 83.352], ["M5", 106.080, 91.992], ["M5", 110.256, 5.592], ["M5", 110.256, 14.232], ["M5", 110.256, 22.872], ["M5", 110.256, 31.512], ["M5", 110.256, 40.152], ["M5", 110.256, 48.792], ["M5", 110.256, 57.432], ["M5", 110.256, 66.072], ["M5", 110.256, 74.712], ["M5", 110.256, 83.352], ["M5", 110.256, 91.992], ["M5", 114.576, 5.592], ["M5", 114.576, 14.232], ["M5", 114.576, 22.872], ["M5", 114.576, 31.512], ["M5", 114.576, 40.152], ["M5", 114.576, 48.792], ["M5", 114.576, 57.432], ["M5", 114.576, 66.072], ["M5", 114.576, 74.712], ["M5", 114.576, 83.352], ["M5", 114.576, 91.992], ["M5", 118.896, 5.592], ["M5", 118.896, 14.232], ["M5", 118.896, 22.872], ["M5", 118.896, 31.512], ["M5", 118.896, 40.152], ["M5", 118.896, 48.792], ["M5", 118.896, 57.432], ["M5", 118.896, 66.072], ["M5", 118.896, 74.712], ["M5", 118.896, 83.352], ["M5", 118.896, 91.992], ["M5", 123.216, 5.592], ["M5", 123.216, 14.232], ["M5", 123.216, 22.872], ["M5", 123.216, 31.512], ["M5", 123.216, 40.152], ["M5", 123.216, 48.792], ["M5", 123.216, 57.432], ["M5", 123.216, 66.072], ["M5", 123.216, 74.712], ["M5", 123.216, 83.352], ["M5", 123.216, 91.992], ["M5", 127.536, 5.592], ["M5", 127.536, 14.232], ["M5", 127.536, 22.872], ["M5", 127.536, 31.512], ["M5", 127.536, 40.152], ["M5", 127.536, 48.792], ["M5", 127.536, 57.432], ["M5", 127.536, 66.072], ["M5", 127.536, 74.712], ["M5", 127.536, 83.352], ["M5", 127.536, 91.992], ["M5", 131.856, 5.592], ["M5", 131.856, 14.232], ["M5", 131.856, 22.872], ["M5", 131.856, 31.512], ["M5", 131.856, 40.152], ["M5", 131.856, 48.792], ["M5", 131.856, 57.432], ["M5", 131.856, 66.072], ["M5", 131.856, 74.712], ["M5", 131.856, 83.352], ["M5", 131.856, 91.992], ["M5", 136.176, 5.592], ["M5", 136.176, 14.232], ["M5", 136.176, 22.872], ["M5", 136.176, 31.512], ["M5", 136.176, 40.152], ["M5", 136.176, 48.792], ["M5", 136.176, 57.432], ["M5", 136.176, 66.072], ["M5", 136.176, 74.712], ["M5", 136.176, 83.352], ["M5", 136.176, 91.992], ["M5", 140.496, 5.592], ["M5", 140.496, 14.232], ["M5", 140.496, 22.872], ["M5", 140.496, 31.512], ["M5", 140.496, 40.152], ["M5", 140.496, 48.792], ["M5", 140.496, 57.432], ["M5", 140.496, 66.072], ["M5", 140.496, 74.712], ["M5", 140.496, 83.352], ["M5", 140.496, 91.992]]
sources.VSS = [["M5", 1.920, 5.208], ["M5", 1.920, 13.848], ["M5", 1.920, 22.488], ["M5", 1.920, 31.128], ["M5", 1.920, 39.768], ["M5", 1.920, 48.408], ["M5", 1.920, 57.048], ["M5", 1.920, 65.688], ["M5", 1.920, 74.328], ["M5", 1.920, 82.968], ["M5", 1.920, 91.608], ["M5", 2.064, 5.208], ["M5", 2.064, 13.848], ["M5", 2.064, 22.488], ["M5", 2.064, 31.128], ["M5", 2.064, 39.768], ["M5", 2.064, 48.408], ["M5", 2.064, 57.048], ["M5", 2.064, 65.688], ["M5", 2.064, 74.328], ["M5", 2.064, 82.968], ["M5", 2.064, 91.608], ["M5", 6.240, 5.208], ["M5", 6.240, 13.848], ["M5", 6.240, 22.488], ["M5", 6.240, 31.128], ["M5", 6.240, 39.768], ["M5", 6.240, 48.408], ["M5", 6.240, 57.048], ["M5", 6.240, 65.688], ["M5", 6.240, 74.328], ["M5", 6.240, 82.968], ["M5", 6.240, 91.608], ["M5", 6.384, 5.208], ["M5", 6.384, 13.848], ["M5", 6.384, 22.488], ["M5", 6.384, 31.128], ["M5", 6.384, 39.768], ["M5", 6.384, 48.408], ["M5", 6.384, 57.048], ["M5", 6.384, 65.688], ["M5", 6.384, 74.328], ["M5", 6.384, 82.968], ["M5", 6.384, 91.608], ["M5", 10.704, 5.208], ["M5", 10.704, 13.848], ["M5", 10.704, 22.488], ["M5", 10.704, 31.128], ["M5", 10.704, 39.768], ["M5", 10.704, 48.408], ["M5", 10.704, 57.048], ["M5", 10.704, 65.688], ["M5", 10.704, 74.328], ["M5", 10.704, 82.968], ["M5", 10.704, 91.608], ["M5", 15.024, 5.208], ["M5", 15.024, 13.848], ["M5", 15.024, 22.488], ["M5", 15.024, 31.128], ["M5", 15.024, 39.768], ["M5", 15.024, 48.408], ["M5", 15.024, 57.048], ["M5", 15.024, 65.688], ["M5", 15.024, 74.328], ["M5", 15.024, 82.968], ["M5", 15.024, 91.608], ["M5", 19.344, 5.208], ["M5", 19.344, 13.848], ["M5", 19.344, 22.488], ["M5", 19.344, 31.128], ["M5", 19.344, 39.768], ["M5", 19.344, 48.408], ["M5", 19.344, 57.048], ["M5", 19.344, 65.688], ["M5", 19.344, 74.328], ["M5", 19.344, 82.968], ["M5", 19.344, 91.608], ["M5", 23.664, 5.208], ["M5", 23.664, 13.848], ["M5", 23.664, 22.488], ["M5", 23.664, 31.128], ["M5", 23.664, 39.768], ["M5", 23.664, 48.408], ["M5", 23.664, 57.048], ["M5", 23.664, 65.688], ["M5", 23.664, 74.328], ["M5", 23.664, 82.968], ["M5", 23.664, 91.608], ["M5", 27.840, 5.208], ["M5", 27.840, 13.848], ["M5", 27.840, 22.488], ["M5", 27.840, 31.128], ["M5", 27.840, 39.768], ["M5", 27.840, 48.408], ["M5", 27.840, 57.048], ["M5", 27.840, 65.688], ["M5", 27.840, 74.328], ["M5", 27.840, 82.968], ["M5", 27.840, 91.608], ["M5", 27.984, 5.208], ["M5", 27.984, 13.848], ["M5", 27.984, 22.488], ["M5", 27.984, 31.128], ["M5", 27.984, 39.768], ["M5", 27.984, 48.408], ["M5", 27.984, 57.048], ["M5", 27.984, 65.688], ["M5", 27.984, 74.328], ["M5", 27.984, 82.968], ["M5", 27.984, 91.608], ["M5", 32.160, 5.208], ["M5", 32.160, 13.848], ["M5", 32.160, 22.488], ["M5", 32.160, 31.128], ["M5", 32.160, 39.768], ["M5", 32.160, 48.408], ["M5", 32.160, 57.048], ["M5", 32.160, 65.688], ["M5", 32.160, 74.328], ["M5", 32.160, 82.968], ["M5", 32.160, 91.608], ["M5", 32.304, 5.208], ["M5", 32.304, 13.848], ["M5", 32.304, 22.488], ["M5", 32.304, 31.128], ["M5", 32.304, 39.768], ["M5", 32.304, 48.408], ["M5", 32.304, 57.048], ["M5", 32.304, 65.688], ["M5", 32.304, 74.328], ["M5", 32.304, 82.968], ["M5", 32.304, 91.608], ["M5", 36.624, 5.208], ["M5", 36.624, 13.848], ["M5", 36.624, 22.488], ["M5", 36.624, 31.128], ["M5", 36.624, 39.768], ["M5", 36.624, 48.408], ["M5", 36.624, 57.048], ["M5", 36.624, 65.688], ["M5", 36.624, 74.328], ["M5", 36.624, 82.968], ["M5", 36.624, 91.608], ["M5", 40.944, 5.208], ["M5", 40.944, 13.848], ["M5", 40.944, 22.488], ["M5", 40.944, 31.128], ["M5", 40.944, 39.768], ["M5", 40.944, 48.408], ["M5", 40.944, 57.048], ["M5", 40.944, 65.688], ["M5", 40.944, 74.328], ["M5", 40.944, 82.968], ["M5", 40.944, 91.608], ["M5", 45.264, 5.208], ["M5", 45.264, 13.848], ["M5", 45.264, 22.488], ["M5", 45.264, 31.128], ["M5", 45.264, 39.768], ["M5", 45.264, 48.408], ["M5", 45.264, 57.048], ["M5", 45.264, 65.688], ["M5", 45.264, 74.328], ["M5", 45.264, 82.968], ["M5", 45.264, 91.608], ["M5", 49.584, 5.208], ["M5", 49.584, 13.848], ["M5", 49.584, 22.488], ["M5", 49.584, 31.128], ["M5", 49.584, 39.768], ["M5", 49.584, 48.408], ["M5", 49.584, 57.048], ["M5", 49.584, 65.688], ["M5", 49.584, 74.328], ["M5", 49.584, 82.968], ["M5", 49.584, 91.608], ["M5", 53.760, 5.208], ["M5", 53.760, 13.848], ["M5", 53.760, 22.488], ["M5", 53.760, 31.128], ["M5", 53.760, 39.768], ["M5", 53.760, 48.408], ["M5", 53.760, 57.048], ["M5", 53.760, 65.688], ["M5", 53.760, 74.328], ["M5", 53.760, 82.968], ["M5", 53.760, 91.608], ["M5", 53.904, 5.208], ["M5", 53.904, 13.848], ["M5", 53.904, 22.488], ["M5", 53.904, 31.128], ["M5", 53.904, 39.768], ["M5", 53.904, 48.408], ["M5", 53.904, 57.048], ["M5", 53.904, 65.688], ["M5", 53.904, 74.328], ["M5", 53.904, 82.968], ["M5", 53.904, 91.608], ["M5", 58.224, 5.208], ["M5", 58.224, 13.848], ["M5", 58.224, 22.488], ["M5", 58.224, 31.128], ["M5", 58.224, 39.768], ["M5", 58.224, 48.408], ["M5", 58.224, 57.048], ["M5", 58.224, 65.688], ["M5", 58.224, 74.328], ["M5", 58.224, 82.968], ["M5", 58.224, 91.608], ["M5", 62.544, 5.208], ["M5", 62.544, 13.848], ["M5", 62.544, 22.488], ["M5", 62.544, 31.128], ["M5", 62.544, 39.768], ["M5", 62.544, 48.408], ["M5", 62.544, 57.048], ["M5", 62.544, 65.688], ["M5", 62.544, 74.328], ["M5", 62.544, 82.968], ["M5", 62.544, 91.608], ["M5", 66.864, 5.208], ["M5", 66.864, 13.848], ["M5", 66.864, 22.488], ["M5", 66.864, 31.128], ["M5", 66.864, 39.768], ["M5", 66.864, 48.408], ["M5", 66.864, 57.048], ["M5", 66.864, 65.688], ["M5", 66.864, 74.328], ["M5", 66.864, 82.968], ["M5", 66.864, 91.608], ["M5", 71.184, 5.208], ["M5", 71.184, 13.848], ["M5", 71.184, 22.488], ["M5", 71.184, 31.128], ["M5", 71.184, 39.768], ["M5", 71.184, 48.408], ["M5", 71.184, 57.048], ["M5", 71.184, 65.688], ["M5", 71.184, 74.328], ["M5", 71.184, 82.968], ["M5", 71.184, 91.608], ["M5", 75.360, 5.208], ["M5", 75.360, 13.848], ["M5", 75.360, 22.488], ["M5", 75.360, 31.128], ["M5", 75.360, 39.768], ["M5", 75.360, 48.408], ["M5", 75.360, 57.048], ["M5", 75.360, 65.688], ["M5", 75.360, 74.328], ["M5", 75.360, 82.968], ["M5", 75.360, 91.608], ["M5", 75.504, 5.208], ["M5", 75.504, 13.848], ["M5", 75.504, 22.488], ["M5", 75.504, 31.128], ["M5", 75.504, 39.768], ["M5", 75.504, 48.408], ["M5", 75.504, 57.048], ["M5", 75.504, 65.688], ["M5", 75.504, 74.328], ["M5", 75.504, 82.968], ["M5", 75.504, 91.608], ["M5", 79.680, 5.208], ["M5", 79.680, 13.848], ["M5", 79.680, 22.488], ["M5", 79.680, 31.128], ["M5", 79.680, 39.768], ["M5", 79.680, 48.408], ["M5", 79.680, 57.048], ["M5", 79.680, 65.688], ["M5", 79.680, 74.328], ["M5", 79.680, 82.968], ["M5", 79.680, 91.608], ["M5", 79.824, 5.208], ["M5", 79.824, 13.848], ["M5", 79.824, 22.488], ["M5", 79.824, 31.128], ["M5", 79.824, 39.768], ["M5", 79.824, 48.408], ["M5", 79.824, 57.048], ["M5", 79.824, 65.688], ["M5", 79.824, 74.328], ["M5", 79.824, 82.968], ["M5", 79.824, 91.608], ["M5", 84.144, 5.208], ["M5", 84.144, 13.848], ["M5", 84.144, 22.488], ["M5", 84.144, 31.128], ["M5", 84.144, 39.768], ["M5", 84.144, 48.408], ["M5", 84.144, 57.048], ["M5", 84.144, 65.688], ["M5", 84.144, 74.328], ["M5", 84.144, 82.968], ["M5", 84.144, 91.608], ["M5", 88.464, 5.208], ["M5", 88.464, 13.848], ["M5", 88.464, 22.488], ["M5", 88.464, 31.128], ["M5", 88.464, 39.768], ["M5", 88.464, 48.408], ["M5", 88.464, 57.048], ["M5", 88.464, 65.688], ["M5", 88.464, 74.328], ["M5", 88.464, 82.968], ["M5", 88.464, 91.608], ["M5", 92.784, 5.208], ["M5", 92.784, 13.848], ["M5", 92.784, 22.488], ["M5", 92.784, 31.128], ["M5", 92.784, 39.768], ["M5", 92.784, 48.408], ["M5", 92.784, 57.048], ["M5", 92.784, 65.688], ["M5", 92.784, 74.328], ["M5", 92.784, 82.968], ["M5", 92.784, 91.608], ["M5", 97.104, 5.208], ["M5", 97.104, 13.848], ["M5", 97.104, 22.488], ["M5", 97.104, 31.128], ["M5", 97.104, 39.768], ["M5", 97.104, 48.408], ["M5", 97.104, 57.048], ["M5", 97.104, 65.688], ["M5", 97.104, 74.328], ["M5", 97.104, 82.968], ["M5", 97.104, 91.608], ["M5", 101.280, 5.208], ["M5", 101.280, 13.848], ["M5", 101.280, 22.488], ["M5", 101.280, 31.128], ["M5", 101.280, 39.768], ["M5", 101.280, 48.408], ["M5", 101.280, 57.048], ["M5", 101.280, 65.688], ["M5", 101.280, 74.328], ["M5", 101.280, 82.968], ["M5", 101.280, 91.608], ["M5", 101.424, 5.208], ["M5", 101.424, 13.848], ["M5", 101.424, 22.488], ["M5", 101.424, 31.128], ["M5", 101.424, 39.768], ["M5", 101.424, 48.408], ["M5", 101.424, 57.048], ["M5", 101.424, 65.688], ["M5", 101.424, 74.328], ["M5", 101.424, 82.968], ["M5", 101.424, 91.608], ["M5", 105.600, 5.208], ["M5", 105.600, 13.848], ["M5", 105.600, 22.488], ["M5", 105.600, 31.128], ["M5", 105.600, 39.768], ["M5", 105.600, 48.408], ["M5", 105.600, 57.048], ["M5", 105.600, 65.688], ["M5", 105.600, 74.328], ["M5", 105.600, 82.968], ["M5", 105.600, 91.608], ["M5", 105.744, 5.208], ["M5", 105.744, 13.848], ["M5", 105.744, 22.488], ["M5", 105.744, 31.128], ["M5", 105.744, 39.768], ["M5", 105.744, 48.408], ["M5", 105.744, 57.048], ["M5", 105.744, 65.688], ["M5", 105.744, 74.328], ["M5", 105.744, 82.968], ["M5", 105.744, 91.608], ["M5", 110.064, 5.208], ["M5", 110.064, 13.848], ["M5", 110.064, 22.488], ["M5", 110.064, 31.128], ["M5", 110.064, 39.768], ["M5", 110.064, 48.408], ["M5", 110.064, 57.048], ["M5", 110.064, 65.688], ["M5", 110.064, 74.328], ["M5", 110.064, 82.968], ["M5", 110.064, 91.608], ["M5", 114.384, 5.208], ["M5", 114.384, 13.848], ["M5", 114.384, 22.488], ["M5", 114.384, 31.128], ["M5", 114.384, 39.768], ["M5", 114.384, 48.408], ["M5", 114.384, 57.048], ["M5", 114.384, 65.688], ["M5", 114.384, 74.328], ["M5", 114.384, 82.968], ["M5", 114.384, 91.608], ["M5", 118.704, 5.208], ["M5", 118.704, 13.848], ["M5", 118.704, 22.488], ["M5", 118.704, 31.128], ["M5", 118.704, 39.768], ["M5", 118.704, 48.408], ["M5", 118.704, 57.048], ["M5", 118.704, 65.688], ["M5", 118.704, 74.328], ["M5", 118.704, 82.968], ["M5", 118.704, 91.608], ["M5", 123.024, 5.208], ["M5", 123.024, 13.848], ["M5", 123.024, 22.488], ["M5", 123.024, 31.128], ["M5", 123.024, 39.768], ["M5", 123.024, 48.408], ["M5", 123.024, 57.048], ["M5", 123.024, 65.688], ["M5", 123.024, 74.328], ["M5", 123.024, 82.968], ["M5", 123.024, 91.608], ["M5", 127.344, 5.208], ["M5", 127.344, 13.848], ["M5", 127.344, 22.488], ["M5", 127.344, 31.128], ["M5", 127.344, 39.768], ["M5", 127.344, 48.408], ["M5", 127.344, 57.048], ["M5", 127.344, 65.688], ["M5", 127.344, 74.328], ["M5", 127.344, 82.968], ["M5", 127.344, 91.608], ["M5", 131.664, 5.208], ["M5", 131.664, 13.848], ["M5", 131.664, 22.488], ["M5", 131.664, 31.128], ["M5", 131.664, 39.768], ["M5", 131.664, 48.408], ["M5", 131.664, 57.048], ["M5", 131.664, 65.688], ["M5", 131.664, 74.328], ["M5", 131.664, 82.968], ["M5", 131.664, 91.608], ["M5", 135.984, 5.208], ["M5", 135.984, 13.848], ["M5", 135.984, 22.488], ["M5", 135.984, 31.128], ["M5", 135.984, 39.768], ["M5", 135.984, 48.408], ["M5", 135.984, 57.048], ["M5", 135.984, 65.688], ["M5", 135.984, 74.328], ["M5", 135.984, 82.968], ["M5", 135.984, 91.608], ["M5", 140.304, 5.208], ["M5", 140.304, 13.848], ["M5", 140.304, 22.488], ["M5", 140.304, 31.128], ["M5", 140.304, 39.768], ["M5", 140.304, 48.408], ["M5", 140.304, 57.048], ["M5", 140.304, 65.688], ["M5", 140.304, 74.328], ["M5", 140.304, 82.968], ["M5", 140.304, 91.608]]
