sram_views := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models := $(addprefix $(sram_views)/,RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
signoff_out := $(BUILD)/signoff

.PHONY: ci model-check bench xcheck early

# what every landing runs
ci: model-check xcheck reset-paths antenna-strict-fault place check-floorplan spares-placed spares-fault early bench

# reference model and the cases it generates
model-check:
	python3 model/ssp_model.py selftest
	rm -rf $(BUILD)/cases
	python3 model/ssp_model.py generate $(BUILD)/cases
	diff -r tests/cases $(BUILD)/cases

# testbench, coverage and mutants on the RTL
# the outline goals need the die's figures, so the run reads the placed database
bench: $(stage_dir)/placed.odb
	signoff run signoff/ssp.toml -D odb=$(stage_dir)/placed.odb --only lock,design,bench,coverage,mutants,placement,goals \
	  -j $(NUM_CORES) --out $(signoff_out)/bench

# four-state simulation after reset
xcheck:
	mkdir -p $(BUILD)/xcheck
	iverilog -g2012 -DFUNCTIONAL -o $(BUILD)/xcheck/xcheck.vvp -s ssp_xcheck_tb \
	  tests/xcheck/ssp_xcheck_tb.sv $(rtl_files) sim/sg13g2_slgcp_1.v $(sram_models)
	vvp -n $(BUILD)/xcheck/xcheck.vvp | tee $(BUILD)/xcheck/xcheck.log
	grep -q "^XCHECK PASS" $(BUILD)/xcheck/xcheck.log

# constraints and taps on the placed database, at both grades
early: $(stage_dir)/placed.odb
	signoff run signoff/ssp.toml --early $(stage_dir)/placed.odb -j $(NUM_CORES) --out $(signoff_out)/early
	signoff run signoff/ssp_150.toml --early $(stage_dir)/placed.odb -j $(NUM_CORES) --out $(signoff_out)/early-150

# reset paths in functional mode, on a gate netlist of the RTL
.PHONY: reset-paths clock-slews

reset-paths:
	python3 tests/resets/reset_paths.py --rtl rtl --work $(BUILD)/resets

# slew at every pin of both clock networks on the final layout, at each corner
# and with the constraints of each mode and grade
CLOCK_SLEW_RUNS ?= $(foreach corner,slow typ fast,$(addprefix $(corner).,ssp_func ssp_150_func ssp_shift))
clock_slew_logs := $(addprefix $(BUILD)/clock-slews/,$(addsuffix .log,$(CLOCK_SLEW_RUNS)))

clock-slews:
	rm -rf $(BUILD)/clock-slews
	mkdir -p $(BUILD)/clock-slews
	$(MAKE) --no-print-directory -j 3 $(clock_slew_logs)
	grep -h " pins, worst \|^over \|^CLOCK SLEW" $(clock_slew_logs)
	@status=0; \
	for log in $(clock_slew_logs); do \
	  grep -q "^CLOCK SLEW PASS" $$log || { echo "CLOCK SLEW FAIL in $$log"; status=1; }; \
	done; \
	exit $$status

$(BUILD)/clock-slews/%.log:
	-SLEW_CORNER=$(word 1,$(subst ., ,$*)) SLEW_SDC=constraints/$(word 2,$(subst ., ,$*)).sdc \
	  openroad -no_init -exit -threads 2 flow/clock_slews.tcl > $@ 2>&1

# scan shift through every chain, on the final netlist once it exists
SCAN_NETLIST ?= $(stage_dir)/final.v
SCAN_CHAINS ?= $(stage_dir)/reports/scan_chains.txt

.PHONY: scan-sim power power-150

scan-sim:
	python3 tests/scan/scan_sim.py $(SCAN_NETLIST) $(SCAN_CHAINS) --build $(BUILD)/scan-sim

# power of the full, idle and partial loads on the final layout
FINAL_ODB ?= $(stage_dir)/final.odb

power:
	python3 tests/power/power_states.py --config signoff/ssp.toml --database $(FINAL_ODB) --out $(BUILD)/power -j 4

# the same states at the 150 MHz grade, from the bench at its period; only the
# specification's ratios are judged there
power-150:
	python3 tests/power/power_states.py --config signoff/ssp_150.toml --database $(FINAL_ODB) --out $(BUILD)/power-150 \
	  --ratios-only -j 4

# picture of the final layout for the records
.PHONY: picture

picture: $(stage_dir)/final.gds
	klayout -b -r flow/gds_image.py -rd gds=$(stage_dir)/final.gds -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  -rd png=$(stage_dir)/final.png -rd width=1600 -rd height=420

# stricter antenna deck
# only a diode on the net protects a gate here, so a driver that only a higher
# metal joins does not hide a long run below it. The deck is made from the
# kit's at run time. klayout takes a relative report path from the GDS's
# folder, so both paths are given absolute.
antenna_decks := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
STRICT_GDS ?= $(stage_dir)/final.gds
STRICT_TOP ?= ssp
STRICT_OUT ?= $(BUILD)/antenna-strict

.PHONY: antenna-strict antenna-strict-fault

antenna-strict: $(STRICT_GDS)
	mkdir -p $(STRICT_OUT)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(antenna_decks)'|" $(antenna_decks)/antenna.drc > $(STRICT_OUT)/strict.drc
	klayout -b -r $(STRICT_OUT)/strict.drc -rd input=$(abspath $(STRICT_GDS)) -rd topcell=$(STRICT_TOP) \
	  -rd report=$(abspath $(STRICT_OUT))/antenna.lyrdb > $(STRICT_OUT)/klayout.log 2>&1
	python3 tests/antenna/strict_markers.py $(STRICT_OUT)/antenna.lyrdb

# the same deck and checker on a gate behind 400 um of unprotected Metal2,
# which must fail
antenna-strict-fault:
	mkdir -p $(BUILD)/antenna-fault
	klayout -b -r tests/antenna/long_run.py -rd top_name=long_run -rd out_file=$(BUILD)/antenna-fault/long_run.gds
	if $(MAKE) --no-print-directory antenna-strict STRICT_GDS=$(BUILD)/antenna-fault/long_run.gds STRICT_TOP=long_run \
	  STRICT_OUT=$(BUILD)/antenna-fault > $(BUILD)/antenna-fault/check.log 2>&1; then \
	  cat $(BUILD)/antenna-fault/check.log; echo "FAIL strict antenna check passed a gate behind 400 um of Metal2"; exit 1; \
	else \
	  grep -E "^(marker|FAIL)" $(BUILD)/antenna-fault/check.log; \
	  grep -q "^FAIL strict antenna deck: 1 gate shapes over the ratio" $(BUILD)/antenna-fault/check.log; \
	fi

# the kit's extra DRC rules on the final GDS, outside make signoff
# the sign-off configuration leaves them out, as the command does at a release
# of this size, so a copy with them switched on runs the command's drc alone.
# At -j 2 the command ran the extra deck as one job on one thread, which ran
# past its 180-minute limit on the release GDS. At -j 4 it ran the deck in six
# groups side by side, so at least 4 jobs are given. The copy also triples
# every time-out.
drc_extra_jobs := $(if $(filter 1 2 3,$(NUM_CORES)),4,$(NUM_CORES))

.PHONY: drc-extra

drc-extra: $(STRICT_GDS)
	mkdir -p $(BUILD)/drc-extra
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's/^design = "design.json"$$/&\npatience = 3/' \
	  signoff/ssp.toml > $(BUILD)/drc-extra/ssp.toml
	grep -q '^extra_rules = true$$' $(BUILD)/drc-extra/ssp.toml
	grep -q '^patience = 3$$' $(BUILD)/drc-extra/ssp.toml
	signoff run $(BUILD)/drc-extra/ssp.toml -D gds=$(STRICT_GDS) --only drc -j $(drc_extra_jobs) --out $(BUILD)/drc-extra/signoff
include views.mk
include formal.mk

# spare cells
# every standard cell but fill within 200 um of a spare, spares 1% to 2% of the
# area; CI checks the placed layout, make signoff the final one. The fault copy
# drops clusters 20 and 21 from the middle row, which leaves cells beyond reach.
spare_lefs := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach ram,$(rams),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(ram).lef)
SPARES_DEF ?= $(stage_dir)/final.def

.PHONY: spares spares-placed spares-fault spare-table area-report

spares: $(SPARES_DEF)
	python3 tests/spares/check_spares.py $(SPARES_DEF) $(spare_lefs)

spares-placed: $(stage_dir)/placed.odb
	python3 tests/spares/check_spares.py $(stage_dir)/placed.def $(spare_lefs)

spares-fault: $(stage_dir)/placed.odb
	mkdir -p $(BUILD)/spares-fault
	awk '!/^ *- spare_2[01]_/' $(stage_dir)/placed.def > $(BUILD)/spares-fault/placed.def
	if python3 tests/spares/check_spares.py $(BUILD)/spares-fault/placed.def $(spare_lefs) \
	  > $(BUILD)/spares-fault/check.log 2>&1; then \
	  cat $(BUILD)/spares-fault/check.log; echo "FAIL spare check passed a layout without clusters 20 and 21"; exit 1; \
	else \
	  cat $(BUILD)/spares-fault/check.log; \
	  grep -q "^FAIL [0-9]* cells lie more than 200 um from every spare cell" $(BUILD)/spares-fault/check.log; \
	fi

# the committed table of the spares, from the final database
spare-table: $(stage_dir)/final.odb
	SPARE_TABLE=$(abspath doc/spares.rst) $(openroad) flow/spare_table.tcl

# cell area by kind, ties by pin and nets over the design rules
area-report: $(stage_dir)/final.odb
	mkdir -p $(BUILD)/area
	AREA_DB=$(stage_dir)/final.odb AREA_BASE=$(stage_dir)/scan.odb AREA_SPEF=$(stage_dir)/final_slow.spef \
	  AREA_RULES="1.0 0.25 0" AREA_OUT=$(BUILD)/area/area.txt $(openroad) flow/area_report.tcl
