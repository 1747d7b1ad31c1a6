# Kilim-DPU implementation

include tools/tools.mk

SHELL := /bin/bash
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
STAMP := python3 scripts/stamp.py
FLOW_LIB := $(wildcard flow/lib/*.tcl)

# Slow corner for synthesis, LVT only
SYNTH_LIBERTY := $(KIT_LIB)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

.PHONY: FORCE
FORCE:

# One layout stage: $(call layout_stage,BUILD_DIR,STAGE,SCRIPT,INPUTS)
define layout_stage
$(1)/stamps/$(2).stamp: $(4) $(3) FORCE
	@$$(STAMP) $$@ $(4) $(3) --text '$$(PNR_COMMAND)'

$(1)/$(2).odb: $(1)/stamps/$(2).stamp
	@mkdir -p $(1)/logs
	@echo "layout: $(2)"
	@$$(call layout,$(3),$(1),$(1)/logs/$(2).log)
endef

# ---------------------------------------------------------------------------
# Partition
# ---------------------------------------------------------------------------

PART := depth_partition
PART_DIR := build/$(PART)
PART_RTL := rtl/kilim_pkg.sv $(wildcard rtl/common/*.sv) $(sort $(wildcard rtl/partition/*.sv))
PART_SDC := constraints/$(PART).func.sdc
PART_SDC_FILES := $(wildcard constraints/$(PART)*.sdc)
PART_FLOW := flow/$(PART)
PART_SETUP := $(PART_FLOW)/setup.tcl $(FLOW_LIB)
PART_LIBERTY := $(SYNTH_LIBERTY) $(KIT_LIB)/fakeregfile_128x64.lib $(KIT_LIB)/fakeram7_256x32.lib
PART_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF)/fakeregfile_128x64.lef $(KIT_LEF)/fakeram7_256x32.lef

.PHONY: synth-partition partition-floorplan partition-pdn partition-scan-swap partition-global-place \
	partition-scan-stitch partition-place partition-views partition-image partition-check partition-early

synth-partition: $(PART_DIR)/1_synth.v
partition-floorplan: $(PART_DIR)/2_floorplan.odb
partition-pdn: $(PART_DIR)/3_pdn.odb
partition-scan-swap: $(PART_DIR)/4_scan_swap.odb
partition-global-place: $(PART_DIR)/5_global_place.odb
partition-scan-stitch: $(PART_DIR)/6_scan_stitch.odb
partition-place: $(PART_DIR)/7_place.odb
partition-views: $(PART_DIR)/views/$(PART).lef
partition-image: $(PART_DIR)/$(PART).png

$(PART_DIR)/stamps/1_synth.stamp: $(PART_RTL) $(PART_SDC_FILES) $(SYNTH_SCRIPT) FORCE
	@$(STAMP) $@ $(PART_RTL) $(PART_SDC_FILES) $(SYNTH_SCRIPT) --text '$(SYNTH_COMMAND) $(PART_LIBERTY)'

$(PART_DIR)/1_synth.v: $(PART_DIR)/stamps/1_synth.stamp
	@mkdir -p $(PART_DIR)/reports
	@echo "synthesis: $(PART)"
	@$(call synthesize,$(PART),$@,$(PART_DIR)/reports,$(PART_SDC),$(PART_RTL),$(PART_LIBERTY))

$(eval $(call layout_stage,$(PART_DIR),2_floorplan,$(PART_FLOW)/floorplan.tcl,$(PART_DIR)/1_synth.v $(PART_SETUP) $(PART_SDC_FILES)))
$(eval $(call layout_stage,$(PART_DIR),3_pdn,$(PART_FLOW)/pdn.tcl,$(PART_DIR)/2_floorplan.odb $(PART_SETUP)))
$(eval $(call layout_stage,$(PART_DIR),4_scan_swap,$(PART_FLOW)/scan_swap.tcl,$(PART_DIR)/3_pdn.odb $(PART_SETUP)))
$(eval $(call layout_stage,$(PART_DIR),5_global_place,$(PART_FLOW)/global_place.tcl,$(PART_DIR)/4_scan_swap.odb $(PART_SETUP)))
$(eval $(call layout_stage,$(PART_DIR),6_scan_stitch,$(PART_FLOW)/scan_stitch.tcl,$(PART_DIR)/5_global_place.odb $(PART_SETUP)))
$(eval $(call layout_stage,$(PART_DIR),7_place,$(PART_FLOW)/place.tcl,$(PART_DIR)/6_scan_stitch.odb $(PART_SETUP)))

# Abstract and timing views, one corner a session
$(PART_DIR)/stamps/views.stamp: $(PART_DIR)/7_place.odb $(PART_FLOW)/views.tcl $(PART_SETUP) $(PART_SDC_FILES) FORCE
	@$(STAMP) $@ $(PART_DIR)/7_place.odb $(PART_FLOW)/views.tcl $(PART_SETUP) $(PART_SDC_FILES) --text '$(PNR_COMMAND)'

$(PART_DIR)/views/$(PART).lef: $(PART_DIR)/stamps/views.stamp
	@mkdir -p $(PART_DIR)/views $(PART_DIR)/logs
	@for corner in SS TT FF; do \
		echo "layout: views at $$corner"; \
		export VIEW_CORNER=$$corner; \
		$(call layout,$(PART_FLOW)/views.tcl,$(PART_DIR),$(PART_DIR)/logs/views_$$corner.log) || exit 1; \
	done

# Picture of the placed partition, drawn from the DEF by OpenROAD
$(PART_DIR)/$(PART).png: $(PART_DIR)/7_place.odb $(PART_FLOW)/image.tcl
	@echo "image: $@"
	@QT_QPA_PLATFORM=offscreen BUILD_DIR=$(PART_DIR) openroad -no_splash -exit $(PART_FLOW)/image.tcl \
		> $(PART_DIR)/logs/image.log 2>&1 || { tail -20 $(PART_DIR)/logs/image.log; exit 1; }
	@test -s $@

# Floorplan and scan targets of the placed partition
# The chains are traced through the repair buffers too, which the floorplan check does not follow.
partition-check: $(PART_DIR)/7_place.odb
	python3 scripts/trace_scan_chains.py --def $(PART_DIR)/7_place.def --chains 4 $(addprefix --lef ,$(PART_LEF))
	python3 scripts/check_floorplan.py --level $(PART) --floorplan $(PART_DIR)/2_floorplan.def \
		--placed $(PART_DIR)/7_place.def $(addprefix --lef ,$(PART_LEF))

# Constraints and taps of the placed partition
partition-early: $(PART_DIR)/7_place.odb
	@test -f signoff/$(PART).toml || { echo "early: signoff/$(PART).toml does not exist"; exit 1; }
	signoff run signoff/$(PART).toml --early $(PART_DIR)/7_place.def --out $(PART_DIR)/early

# ---------------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------------

include flow/kilim_dpu/rules.mk

# ---------------------------------------------------------------------------
# Tests and continuous integration
# ---------------------------------------------------------------------------

.PHONY: model-test bench signoff-front ci

# Check the reference model against hand-worked cases
model-test:
	python3 tests/test_model.py

# Run every bench run on the RTL
bench:
	tests/run_bench.sh

# Lock, design and bench checks of the sign-off command at both levels
signoff-front:
	signoff run signoff/depth_partition.toml --only lock,design,bench --out build/signoff/front/depth_partition
	signoff run signoff/kilim_dpu.toml --only lock,design,bench --out build/signoff/front/kilim_dpu

ci: model-test signoff-front partition-place partition-check partition-early top-place top-check top-early
	@echo "ci: done"
