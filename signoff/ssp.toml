include = "signoff/ssp.limits.toml"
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
sdc = ["constraints/ssp_func.sdc"]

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
workload = "test=$load"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[fault]]
patch = "tests/faults/xcheck_drain_unreset.patch"
command = "make xcheck"
says = "XCHECK FAIL"

[[fault]]
name = "coefficient_ram_turned"
build = "DATABASE=build/ssp/base/placed.odb openroad -no_init -exit tests/faults/rotate_coef_ram.tcl"
# the stage folder is named here, since make signoff exports its own BUILD_DIR
command = "BUILD_DIR=build/ssp/base openroad -no_init -exit flow/check_floorplan.tcl"
says = "FAIL"
needs = ["build/ssp/base/floorplan.odb", "build/ssp/base/placed.odb"]

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/scan_cut_chain.py build/ssp/base/final.v build/ssp/base/reports/scan_chains.txt build/ssp/base/final.v"
command = "make scan-sim"
says = "FAIL"
needs = ["build/ssp/base/final.v", "build/ssp/base/reports/scan_chains.txt"]

[[fault]]
name = "reset_assertion_between_edges"
patch = "tests/faults/reset_sync_async.patch"
command = "make reset-paths"
says = "RESET PATHS FAIL"

[[fault]]
name = "clock_slew_limit_tightened"
patch = "tests/faults/clock_slew_tight.patch"
command = "make clock-slews CLOCK_SLEW_RUNS=slow.ssp_func"
says = "CLOCK SLEW FAIL"
needs = ["build/ssp/base/final.odb", "build/ssp/base/final_slow.spef"]
