# The 150 MHz grade of the same build: one layout, GDS, LEF and pair of
# Liberty views, timed and judged at clk_core 6.666 ns against the grade's own
# limits. The shift mode and everything else are as in signoff/ssp.toml. The
# project's faults are planted by that configuration, on the same build.
include = "signoff/ssp_150.limits.toml"
name = "ssp_150"
design = "design.json"

[vars]
load = "workload"
# CI judges the goals on the placed database, and the extra DRC rules run on
# the GDS of any build folder
odb = "build/ssp/base/final.odb"
gds = "build/ssp/base/final.gds"

[files]
synth = "build/orfs/results/ihp-sg13g2/ssp/base/1_2_yosys.v"
odb = "$odb"
gds = "$gds"

[[mode]]
name = "func"
sdc = ["constraints/ssp_150_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssp_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[rebuilt]]
committed = "views/ssp.lef"
built = "build/ssp/base/views/ssp.lef"

[[rebuilt]]
committed = "views/ssp_slow.lib"
built = "build/ssp/base/views/ssp_slow.lib"

[[rebuilt]]
committed = "views/ssp_fast.lib"
built = "build/ssp/base/views/ssp_fast.lib"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_core_in*", "scan_core_out*", "scan_fab_in", "scan_fab_out"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the flow after synthesis; the RTL ties the scan outputs low"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each sampled by a two-stage reset synchronizer in every domain that it clears, which asserts and releases that domain's reset at a rising edge of its clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_back.u_out_fifo.read_gray", "u_back.u_out_fifo.write_gray"]
reason = "Gray-coded pointers of the crossing buffer, each bit through a two-stage synchronizer in the other domain"

[decks]
extra_rules = false

[power]
mode = "func"
# the locked testbench's workload with clk_core at the grade's period
workload = "test=$load +period_ns=6.666"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
