NUM_CORES ?= 8
SIGNOFF_FLAGS ?=
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
FLOW_VARIANT ?= base
BUILD ?= build

export NUM_CORES FLOW_HOME PDK_ROOT

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

build_root := $(abspath $(BUILD))
orfs_work := $(build_root)/orfs
synth_results := $(orfs_work)/results/ihp-sg13g2/ssp/$(FLOW_VARIANT)
stage_dir := $(build_root)/ssp/$(FLOW_VARIANT)
stamps := $(stage_dir)/stamps

export BUILD_DIR := $(stage_dir)
export SYNTH_ODB := $(synth_results)/1_synth.odb

rtl_files := $(sort $(wildcard rtl/*.sv))
orfs := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(orfs_work) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
openroad := openroad -no_init -exit -threads $(NUM_CORES)

.PHONY: synth floorplan scan pdn place cts global-route route final gds views eco hold signoff release check-floorplan FORCE

synth: $(SYNTH_ODB)
floorplan: $(stage_dir)/floorplan.odb
scan: $(stage_dir)/scan.odb
pdn: $(stage_dir)/pdn.odb
place: $(stage_dir)/placed.odb
cts: $(stage_dir)/cts.odb
global-route: $(stage_dir)/grouted.odb
route: $(stage_dir)/routed.odb
final: $(stage_dir)/final.odb
gds: $(stage_dir)/final.gds
views: $(stage_dir)/views/ssp.lef
eco: $(stage_dir)/eco.odb
hold: $(stage_dir)/hold.odb

# content stamps
# a stamp is rewritten only when the hash of its inputs changes, and each stage
# waits on its stamp, so a new date alone rebuilds nothing
define content_stamp
	@mkdir -p $(dir $@)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

$(stamps)/synth.md5: $(rtl_files) flow/config.mk constraints/ssp_func.sdc FORCE
	$(content_stamp)

$(stamps)/floorplan.md5: $(stamps)/synth.md5 flow/setup.tcl flow/floorplan.tcl FORCE
	$(content_stamp)

$(stamps)/scan.md5: $(stamps)/floorplan.md5 flow/setup.tcl flow/scan.tcl FORCE
	$(content_stamp)

$(stamps)/pdn.md5: $(stamps)/scan.md5 flow/setup.tcl flow/pdn.tcl constraints/ssp_func.sdc FORCE
	$(content_stamp)

$(stamps)/place.md5: $(stamps)/pdn.md5 flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/mirror.tcl \
  flow/spares.tcl flow/ties.tcl flow/tie_groups.py flow/layout_image.py constraints/ssp_150_func.sdc FORCE
	$(content_stamp)

$(stamps)/cts.md5: $(stamps)/place.md5 flow/setup.tcl flow/corners.tcl flow/cts.tcl constraints/ssp_150_func.sdc FORCE
	$(content_stamp)

$(stamps)/global_route.md5: $(stamps)/cts.md5 flow/setup.tcl flow/corners.tcl flow/global_route.tcl \
  flow/ram_diodes.tcl constraints/ssp_150_func.sdc FORCE
	$(content_stamp)

$(stamps)/route.md5: $(stamps)/global_route.md5 flow/setup.tcl flow/route.tcl FORCE
	$(content_stamp)

# the final stage hashes the database it reads, after the hold stage or,
# with FINAL_FROM=eco or routed, from an earlier one
FINAL_FROM ?= hold
export FINAL_FROM

$(stamps)/final.md5: $(stage_dir)/$(FINAL_FROM).odb flow/setup.tcl flow/corners.tcl flow/final.tcl \
  constraints/ssp_150_func.sdc FORCE
	$(content_stamp)

$(stamps)/views.md5: $(stamps)/final.md5 flow/setup.tcl flow/views.tcl flow/view_slews.tcl constraints/ssp_func.sdc \
  constraints/ssp_150_func.sdc constraints/ssp_shift.sdc FORCE
	$(content_stamp)

$(stamps)/hold.md5: $(stamps)/eco.md5 flow/setup.tcl flow/corners.tcl flow/extract.tcl flow/hold.tcl flow/ram_diodes.tcl \
  flow/antenna_margin.tcl \
  constraints/ssp_150_func.sdc FORCE
	$(content_stamp)

$(stamps)/eco.md5: $(stamps)/route.md5 flow/setup.tcl flow/corners.tcl flow/extract.tcl flow/eco.tcl flow/ram_diodes.tcl \
  constraints/ssp_150_func.sdc FORCE
	$(content_stamp)

# synthesis
$(SYNTH_ODB): $(stamps)/synth.md5
	$(orfs) clean_synth
	$(orfs) synth

# own stages
$(stage_dir)/floorplan.odb: $(stamps)/floorplan.md5 | $(SYNTH_ODB)
	$(openroad) flow/floorplan.tcl 2>&1 | tee $(stage_dir)/floorplan.log

$(stage_dir)/scan.odb: $(stamps)/scan.md5 | $(stage_dir)/floorplan.odb
	$(openroad) flow/scan.tcl 2>&1 | tee $(stage_dir)/scan.log

$(stage_dir)/pdn.odb: $(stamps)/pdn.md5 | $(stage_dir)/scan.odb
	$(openroad) flow/pdn.tcl 2>&1 | tee $(stage_dir)/pdn.log

$(stage_dir)/placed.odb: $(stamps)/place.md5 | $(stage_dir)/pdn.odb
	$(openroad) flow/place.tcl 2>&1 | tee $(stage_dir)/place.log

$(stage_dir)/cts.odb: $(stamps)/cts.md5 | $(stage_dir)/placed.odb
	$(openroad) flow/cts.tcl 2>&1 | tee $(stage_dir)/cts.log

$(stage_dir)/grouted.odb: $(stamps)/global_route.md5 | $(stage_dir)/cts.odb
	$(openroad) flow/global_route.tcl 2>&1 | tee $(stage_dir)/global_route.log

$(stage_dir)/routed.odb: $(stamps)/route.md5 | $(stage_dir)/grouted.odb
	$(openroad) flow/route.tcl 2>&1 | tee $(stage_dir)/route.log

$(stage_dir)/final.odb: $(stamps)/final.md5
	$(openroad) flow/final.tcl 2>&1 | tee $(stage_dir)/final.log

# gds
# klayout finds the LEFs of its technology file relative to the DEF, so the
# technology file is written at run time beside the DEF
platform_dir := $(FLOW_HOME)/platforms/ihp-sg13g2
sram_dir := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
rams := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
layout_lefs := $(platform_dir)/lef/sg13g2_tech.lef $(platform_dir)/lef/sg13g2_stdcell.lef \
  $(foreach ram,$(rams),$(sram_dir)/lef/$(ram).lef)
layout_gds := $(platform_dir)/gds/sg13g2_stdcell.gds $(foreach ram,$(rams),$(sram_dir)/gds/$(ram).gds)

# the RAMs' GDS files hold a few empty placeholder cells
export GDS_ALLOW_EMPTY := RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(stage_dir)/final.gds: $(stage_dir)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(platform_dir)/sg13g2.lyt \
	  --output $(stage_dir)/klayout.lyt --lef-files $(layout_lefs) --reference-dir $(stage_dir) \
	  --map-files $(platform_dir)/sg13g2.map
	klayout -zz -rd design_name=ssp -rd in_def=$(stage_dir)/final.def -rd in_files="$(layout_gds)" \
	  -rd seal_file= -rd out_file=$(stage_dir)/streaming.gds -rd tech_file=$(stage_dir)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(stage_dir)/gds.log
	mv $(stage_dir)/streaming.gds $@

# hand-off views
# each timing model is written in a session of its own, with one corner loaded
$(stage_dir)/views/ssp.lef: $(stamps)/views.md5 | $(stage_dir)/final.odb $(stage_dir)/final.gds
	mkdir -p $(stage_dir)/views
	VIEW_CORNER=fast $(openroad) flow/views.tcl 2>&1 | tee $(stage_dir)/views_fast.log
	VIEW_CORNER=slow $(openroad) flow/views.tcl 2>&1 | tee $(stage_dir)/views_slow.log
	cp $(stage_dir)/final.v $(stage_dir)/final.gds constraints/ssp_func.sdc constraints/ssp_150_func.sdc constraints/ssp_shift.sdc \
	  $(stage_dir)/final_slow.spef $(stage_dir)/final_typ.spef $(stage_dir)/final_fast.spef $(stage_dir)/views/

# the committed copies of the LEF and the Liberty views, which the sign-off
# command holds equal to the ones just built
.PHONY: views-update
views-update: $(stage_dir)/views/ssp.lef
	mkdir -p views
	cp $(stage_dir)/views/ssp.lef $(stage_dir)/views/ssp_slow.lib $(stage_dir)/views/ssp_fast.lib views/

# timing and electrical ECO on the routed database
$(stage_dir)/eco.odb: $(stamps)/eco.md5 | $(stage_dir)/routed.odb
	EXTRACT_STAGE=routed $(openroad) flow/extract.tcl 2>&1 | tee $(stage_dir)/extract_routed.log
	$(openroad) flow/eco.tcl 2>&1 | tee $(stage_dir)/eco.log

# hold on the ECO's routes, from a new extraction
$(stage_dir)/hold.odb: $(stamps)/hold.md5 | $(stage_dir)/eco.odb
	EXTRACT_STAGE=eco $(openroad) flow/extract.tcl 2>&1 | tee $(stage_dir)/extract_eco.log
	$(openroad) flow/hold.tcl 2>&1 | tee $(stage_dir)/hold.log

# sign-off on the final files
# SIGNOFF_FLAGS passes --record or --release to the command; make release is
# make signoff with the release bars. A release compares the figures with the
# record and cannot write it, so a changed record is written by a run of its
# own first. The command runs once for each grade on the same build, 125 MHz
# (signoff/ssp.toml, the specification's limits) and 150 MHz
# (signoff/ssp_150.toml), and the power states run at both. The strict
# antenna deck and the proofs run beside the command. Every check runs, and
# any failure fails the target.
signoff: $(stage_dir)/final.gds $(stage_dir)/views/ssp.lef
	mkdir -p $(build_root)/logs
	status=0; \
	$(MAKE) --no-print-directory antenna-strict > $(build_root)/logs/antenna-strict.log 2>&1 & strict=$$!; \
	$(MAKE) --no-print-directory -j 4 formal > $(build_root)/logs/formal.log 2>&1 & proofs=$$!; \
	signoff run signoff/ssp.toml $(SIGNOFF_FLAGS) -j $(NUM_CORES) || status=1; \
	signoff run signoff/ssp_150.toml $(SIGNOFF_FLAGS) -j $(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory reset-paths || status=1; \
	$(MAKE) --no-print-directory clock-slews || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory power || status=1; \
	$(MAKE) --no-print-directory power-150 || status=1; \
	$(MAKE) --no-print-directory antenna-strict-fault || status=1; \
	$(MAKE) --no-print-directory view-check || status=1; \
	$(MAKE) --no-print-directory view-check-fault || status=1; \
	$(MAKE) --no-print-directory spares || status=1; \
	$(MAKE) --no-print-directory spares-fault || status=1; \
	$(MAKE) --no-print-directory formal-fault || status=1; \
	wait $$strict || status=1; \
	tail -n 5 $(build_root)/logs/antenna-strict.log; \
	wait $$proofs || status=1; \
	grep "^formal " $(build_root)/logs/formal.log; \
	exit $$status

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS="--release $(SIGNOFF_FLAGS)"

check-floorplan: $(stage_dir)/placed.odb
	$(openroad) flow/check_floorplan.tcl

include checks.mk
