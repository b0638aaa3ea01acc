# Burgosa-FCC top level, with four fcc_tile and one fcc_alloc
include = "signoff/fcc_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fcc_top/synth.v"
odb = "build/fcc_top/final.odb"
gds = "build/fcc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fcc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcc_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fcc_top/mbist.sdc"]

# Ports that the specification times in shift alone. Outside shift the scan
# ports take the shift budget's share of the core period, and the clocks and
# the asynchronous resets need only their driver.
[[timing.port]]
name = ["scan_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["clk", "ring_clk", "rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
driver = "BUFx4_ASAP7_75t_L"

# Partitions, hardened at their own levels
[[macro]]
name = "fcc_tile"
lef = "build/fcc_tile/fcc_tile.lef"
gds = "build/fcc_tile/final.gds"
lib = { slow = "build/fcc_tile/fcc_tile_slow.lib", typical = "build/fcc_tile/fcc_tile_typical.lib", fast = "build/fcc_tile/fcc_tile_fast.lib" }

[[macro]]
name = "fcc_alloc"
lef = "build/fcc_alloc/fcc_alloc.lef"
gds = "build/fcc_alloc/final.gds"
lib = { slow = "build/fcc_alloc/fcc_alloc_slow.lib", typical = "build/fcc_alloc/fcc_alloc_typical.lib", fast = "build/fcc_alloc/fcc_alloc_fast.lib" }

# Register-file macros inside the partitions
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

# Ring crossing. Registers go by their names in the netlist, where synthesis
# names a flop after the top-level wire that it drives: the ring side's
# write flag (req_write) stands as acc_write_reg.
[[crossing]]
scheme = "synchroniser"
from = ["req_toggle_reg", "ack_toggle_reg", "core_busy_reg"]
reason = "toggle request and acknowledge of the ring access, and the core's busy level, each through fcc_sync"

[[crossing]]
scheme = "qualified"
from = ["req_addr[*]_reg", "req_count[*]_reg", "acc_write_reg", "req_wdata[*]_reg", "ack_rdata[*]_reg"]
reason = "address, count and write words held by the ring side until the acknowledge, and read words held by the core side until the next request"

# Resets. test_mode bypasses the synchronizers in shift, where every flop
# is a scan flop with its enable held at 1, so the check searches no path
# there and an entry of its own for shift would match nothing.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "each reset pin enters both clocks through its own fcc_reset_sync"

# Test controls
[[crossing]]
scheme = "static"
from = ["test_mode", "mbist_mode"]
reason = "test controls that the tester sets before a test and holds through it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis"

# The mesh is fed at the bump array of the top level's power section: the
# M8 to M9 via stacks under each 16 um pad. Written by
# flow/hooks/fcc_top_bumps.tcl (reports/power_sources.toml of the route stage).
[power]
sources.VDD = [["M9", 20.864, 18.080], ["M9", 20.864, 28.880], ["M9", 20.864, 104.480], ["M9", 20.864, 115.280], ["M9", 20.864, 201.680], ["M9", 64.064, 61.280], ["M9", 64.064, 72.080], ["M9", 74.864, 61.280], ["M9", 74.864, 72.080], ["M9", 64.064, 158.480], ["M9", 74.864, 158.480], ["M9", 107.264, 18.080], ["M9", 107.264, 28.880], ["M9", 118.064, 18.080], ["M9", 118.064, 28.880], ["M9", 107.264, 104.480], ["M9", 107.264, 115.280], ["M9", 118.064, 104.480], ["M9", 118.064, 115.280], ["M9", 107.264, 201.680], ["M9", 118.064, 201.680], ["M9", 150.464, 61.280], ["M9", 150.464, 72.080], ["M9", 161.264, 61.280], ["M9", 161.264, 72.080], ["M9", 150.464, 158.480], ["M9", 161.264, 158.480], ["M9", 204.464, 18.080], ["M9", 204.464, 28.880], ["M9", 204.464, 104.480], ["M9", 204.464, 115.280], ["M9", 204.464, 201.680], ["M9", 247.664, 61.280], ["M9", 247.664, 72.080], ["M9", 247.664, 158.480], ["M9", 290.864, 18.080], ["M9", 290.864, 28.880], ["M9", 290.864, 104.480], ["M9", 290.864, 115.280], ["M9", 290.864, 201.680], ["M9", 334.064, 61.280], ["M9", 334.064, 72.080], ["M9", 344.864, 61.280], ["M9", 344.864, 72.080], ["M9", 334.064, 158.480], ["M9", 344.864, 158.480], ["M9", 377.264, 18.080], ["M9", 377.264, 28.880], ["M9", 388.064, 18.080], ["M9", 388.064, 28.880], ["M9", 377.264, 104.480], ["M9", 377.264, 115.280], ["M9", 388.064, 104.480], ["M9", 388.064, 115.280], ["M9", 377.264, 201.680], ["M9", 388.064, 201.680], ["M9", 420.464, 61.280], ["M9", 420.464, 72.080], ["M9", 431.264, 61.280], ["M9", 431.264, 72.080], ["M9", 420.464, 158.480], ["M9", 431.264, 158.480]]
sources.VSS = [["M9", 17.664, 68.880], ["M9", 28.464, 68.880], ["M9", 17.664, 155.280], ["M9", 28.464, 155.280], ["M9", 60.864, 14.880], ["M9", 60.864, 25.680], ["M9", 71.664, 14.880], ["M9", 71.664, 25.680], ["M9", 60.864, 112.080], ["M9", 71.664, 112.080], ["M9", 60.864, 198.480], ["M9", 60.864, 209.280], ["M9", 71.664, 198.480], ["M9", 71.664, 209.280], ["M9", 114.864, 68.880], ["M9", 114.864, 155.280], ["M9", 158.064, 14.880], ["M9", 158.064, 25.680], ["M9", 158.064, 112.080], ["M9", 158.064, 198.480], ["M9", 158.064, 209.280], ["M9", 201.264, 68.880], ["M9", 201.264, 155.280], ["M9", 244.464, 14.880], ["M9", 244.464, 25.680], ["M9", 244.464, 112.080], ["M9", 244.464, 198.480], ["M9", 244.464, 209.280], ["M9", 287.664, 68.880], ["M9", 298.464, 68.880], ["M9", 287.664, 155.280], ["M9", 298.464, 155.280], ["M9", 330.864, 14.880], ["M9", 330.864, 25.680], ["M9", 341.664, 14.880], ["M9", 341.664, 25.680], ["M9", 330.864, 112.080], ["M9", 341.664, 112.080], ["M9", 330.864, 198.480], ["M9", 330.864, 209.280], ["M9", 341.664, 198.480], ["M9", 341.664, 209.280], ["M9", 374.064, 68.880], ["M9", 384.864, 68.880], ["M9", 374.064, 155.280], ["M9", 384.864, 155.280], ["M9", 428.064, 14.880], ["M9", 428.064, 25.680], ["M9", 428.064, 112.080], ["M9", 428.064, 198.480], ["M9", 428.064, 209.280]]

