include = ["signoff/mvr_cluster.limits.toml", "signoff/mvr_cluster.bumps.toml"]
design = "designs/mvr_cluster.json"

[files]
synth = "build/mvr_cluster/synth.v"
odb = "build/mvr_cluster/final.odb"
gds = "build/mvr_cluster/final.gds"

# Macros inside the slice
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["tb/models/mvr_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

# The kit ships only an empty stub as this macro's model
[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"
model = ["tb/models/mvr_fault_pkg.sv", "tb/models/fakeram7_128x64.sv"]

# The hardened slice, from its own run
[[macro]]
name = "mvr_slice"
lef = "build/mvr_slice/views/mvr_slice.lef"
gds = "build/mvr_slice/views/mvr_slice.gds"
lib = { SS = "build/mvr_slice/views/mvr_slice_SS.lib", TT = "build/mvr_slice/views/mvr_slice_TT.lib", FF = "build/mvr_slice/views/mvr_slice_FF.lib" }
report = "build/signoff/mvr_slice/report.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mvr_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvr_cluster/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mvr_cluster/bist.sdc"]

# Scan ports outside shift mode, a nominal tenth of the period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.094]
output_ns = [0.0, 0.094]

# Clock-domain crossings and asynchronous inputs
# Registers carry the name of the top-level wire that they drive in the netlist: the TAP's start bit is
# mbist_start, the BIST controller's busy, done and fail flags are mbist_busy, mbist_done and mbist_result,
# and the configuration's error bits are error_status.
[[crossing]]
scheme = "synchroniser"
from = ["mbist_start"]
reason = "the MBIST_CTRL start bit from tck, through two stages in the BIST controller"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_busy", "mbist_done", "error_status"]
reason = "BIST status and the sticky error bits from clk_geo, through two stages in the TAP, each bit read alone"

[[crossing]]
scheme = "qualified"
from = ["mbist_result"]
reason = "the fail flags hold still while done is set, and the TAP captures them only with the synchronized done"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserted asynchronously and released through the two-stage reset synchronizer, whose output also forces in_ready and every vp*_valid low"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the IEEE 1149.1 test reset clears every TAP register at once, and is released with tck stopped or TMS high, so the controller stays in Test-Logic-Reset over the release"

# Constant outputs
[[allow]]
what = "constant_output"
names = ["vp0_tri_data[6]", "vp0_tri_data[7]", "vp0_tri_data[14]", "vp0_tri_data[15]", "vp0_tri_data[22]", "vp0_tri_data[23]", "vp0_tri_data[24]", "vp0_tri_data[25]", "vp0_tri_data[26]", "vp0_tri_data[27]", "vp0_tri_data[28]", "vp0_tri_data[29]", "vp0_tri_data[30]", "vp0_tri_data[31]", "vp1_tri_data[6]", "vp1_tri_data[7]", "vp1_tri_data[14]", "vp1_tri_data[15]", "vp1_tri_data[22]", "vp1_tri_data[23]", "vp1_tri_data[24]", "vp1_tri_data[25]", "vp1_tri_data[26]", "vp1_tri_data[27]", "vp1_tri_data[28]", "vp1_tri_data[29]", "vp1_tri_data[30]", "vp1_tri_data[31]", "vp2_tri_data[6]", "vp2_tri_data[7]", "vp2_tri_data[14]", "vp2_tri_data[15]", "vp2_tri_data[22]", "vp2_tri_data[23]", "vp2_tri_data[24]", "vp2_tri_data[25]", "vp2_tri_data[26]", "vp2_tri_data[27]", "vp2_tri_data[28]", "vp2_tri_data[29]", "vp2_tri_data[30]", "vp2_tri_data[31]", "vp3_tri_data[6]", "vp3_tri_data[7]", "vp3_tri_data[14]", "vp3_tri_data[15]", "vp3_tri_data[22]", "vp3_tri_data[23]", "vp3_tri_data[24]", "vp3_tri_data[25]", "vp3_tri_data[26]", "vp3_tri_data[27]", "vp3_tri_data[28]", "vp3_tri_data[29]", "vp3_tri_data[30]", "vp3_tri_data[31]"]
reason = "an output triangle word is {8'h00, new index 2, new index 1, new index 0} (interface, view ports), and a new index is below 64 since a meshlet has at most 64 vertices, so bits 6, 7, 14, 15, 22 and 23 and the top byte are 0"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Power of the top's own logic over the sustained load, with every slice copy at its own run's
# power while expanding, so that all eight count as expanding at once. The drop is fed at the
# bumps, from the feed points in signoff/mvr_cluster.bumps.toml.
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
