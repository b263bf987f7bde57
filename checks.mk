sram_views := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models := $(addprefix $(sram_views)/,RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
signoff_out := $(BUILD)/signoff

.PHONY: ci model-check bench xcheck early

# what every landing runs
ci: model-check bench xcheck place check-floorplan early

# reference model and the cases it generates
model-check:
	python3 model/ssp_model.py selftest
	rm -rf $(BUILD)/cases
	python3 model/ssp_model.py generate $(BUILD)/cases
	diff -r tests/cases $(BUILD)/cases

# testbench, coverage and mutants on the RTL
bench:
	signoff run signoff/ssp.toml --only lock,design,bench,coverage,mutants,goals -j $(NUM_CORES) --out $(signoff_out)/bench

# four-state simulation after reset
xcheck:
	mkdir -p $(BUILD)/xcheck
	iverilog -g2012 -DFUNCTIONAL -o $(BUILD)/xcheck/xcheck.vvp -s ssp_xcheck_tb \
	  tests/xcheck/ssp_xcheck_tb.sv $(rtl_files) sim/sg13g2_slgcp_1.v $(sram_models)
	vvp -n $(BUILD)/xcheck/xcheck.vvp | tee $(BUILD)/xcheck/xcheck.log
	grep -q "^XCHECK PASS" $(BUILD)/xcheck/xcheck.log

# constraints and taps on the placed database
early: $(stage_dir)/placed.odb
	signoff run signoff/ssp.toml --early $(stage_dir)/placed.odb -j $(NUM_CORES) --out $(signoff_out)/early

# scan shift through every chain, on the final netlist once it exists
SCAN_NETLIST ?= $(stage_dir)/final.v
SCAN_CHAINS ?= $(stage_dir)/reports/scan_chains.txt

.PHONY: scan-sim power

scan-sim:
	python3 tests/scan/scan_sim.py $(SCAN_NETLIST) $(SCAN_CHAINS) --build $(BUILD)/scan-sim

# power of the full, idle and partial loads on the final layout
FINAL_ODB ?= $(stage_dir)/final.odb

power:
	python3 tests/power/power_states.py --config signoff/ssp.toml --database $(FINAL_ODB) --out $(BUILD)/power -j 4

# picture of the final layout for the records
.PHONY: picture

picture: $(stage_dir)/final.gds
	klayout -b -r flow/gds_image.py -rd gds=$(stage_dir)/final.gds -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  -rd png=$(stage_dir)/final.png -rd width=1600 -rd height=420

# stricter antenna deck, outside make signoff
# only a diode on the net protects a gate here, so a driver that only a higher
# metal joins does not hide a long run below it. The deck is made from the
# kit's at run time.
antenna_decks := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-strict

antenna-strict: $(stage_dir)/final.gds
	mkdir -p $(BUILD)/antenna-strict
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(antenna_decks)'|" $(antenna_decks)/antenna.drc > $(BUILD)/antenna-strict/strict.drc
	klayout -b -r $(BUILD)/antenna-strict/strict.drc -rd input=$(stage_dir)/final.gds -rd topcell=ssp \
	  -rd report=$(BUILD)/antenna-strict/antenna.lyrdb > $(BUILD)/antenna-strict/klayout.log 2>&1
	python3 tests/antenna/strict_markers.py $(BUILD)/antenna-strict/antenna.lyrdb
