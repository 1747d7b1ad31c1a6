# Top-level rules

TOP := kilim_dpu
TOP_DIR := build/$(TOP)
TOP_RTL := rtl/kilim_pkg.sv $(wildcard rtl/common/*.sv) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/$(TOP).func.sdc
TOP_SDC_FILES := $(wildcard constraints/$(TOP)*.sdc)
TOP_FLOW := flow/$(TOP)
TOP_SETUP := $(TOP_FLOW)/setup.tcl $(FLOW_LIB)

# The partition enters as its abstract and slow-corner view
TOP_VIEW_LEF := $(PART_DIR)/views/$(PART).lef
TOP_VIEW_LIB := $(PART_DIR)/views/$(PART)_ss.lib
TOP_LIBERTY := $(SYNTH_LIBERTY) $(TOP_VIEW_LIB)
TOP_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_VIEW_LEF)

.PHONY: synth-top top-floorplan top-pdn top-scan-swap top-global-place top-scan-stitch top-place \
	top-image top-check top-early

synth-top: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-scan-swap: $(TOP_DIR)/4_scan_swap.odb
top-global-place: $(TOP_DIR)/5_global_place.odb
top-scan-stitch: $(TOP_DIR)/6_scan_stitch.odb
top-place: $(TOP_DIR)/7_place.odb
top-image: $(TOP_DIR)/$(TOP).png

# Synthesis with the partitions as black boxes
$(TOP_DIR)/stamps/1_synth.stamp: $(TOP_RTL) $(TOP_SDC_FILES) $(SYNTH_SCRIPT) $(TOP_VIEW_LEF) FORCE
	@$(STAMP) $@ $(TOP_RTL) $(TOP_SDC_FILES) $(SYNTH_SCRIPT) $(TOP_VIEW_LIB) --text '$(SYNTH_COMMAND) $(TOP_LIBERTY)'

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/stamps/1_synth.stamp
	@mkdir -p $(TOP_DIR)/reports
	@echo "synthesis: $(TOP)"
	@$(call synthesize,$(TOP),$@,$(TOP_DIR)/reports,$(TOP_SDC),$(TOP_RTL),$(TOP_LIBERTY))

# Layout stages
$(eval $(call layout_stage,$(TOP_DIR),2_floorplan,$(TOP_FLOW)/floorplan.tcl,$(TOP_DIR)/1_synth.v $(TOP_SETUP) $(TOP_SDC_FILES) $(TOP_VIEW_LEF) $(TOP_VIEW_LIB)))
$(eval $(call layout_stage,$(TOP_DIR),3_pdn,$(TOP_FLOW)/pdn.tcl,$(TOP_DIR)/2_floorplan.odb $(TOP_SETUP)))
$(eval $(call layout_stage,$(TOP_DIR),4_scan_swap,$(TOP_FLOW)/scan_swap.tcl,$(TOP_DIR)/3_pdn.odb $(TOP_SETUP)))
$(eval $(call layout_stage,$(TOP_DIR),5_global_place,$(TOP_FLOW)/global_place.tcl,$(TOP_DIR)/4_scan_swap.odb $(TOP_SETUP)))
$(eval $(call layout_stage,$(TOP_DIR),6_scan_stitch,$(TOP_FLOW)/scan_stitch.tcl,$(TOP_DIR)/5_global_place.odb $(TOP_SETUP)))
$(eval $(call layout_stage,$(TOP_DIR),7_place,$(TOP_FLOW)/place.tcl,$(TOP_DIR)/6_scan_stitch.odb $(TOP_SETUP)))

# Picture of the placed top, drawn from the DEF by OpenROAD
$(TOP_DIR)/$(TOP).png: $(TOP_DIR)/7_place.odb $(TOP_FLOW)/image.tcl
	@echo "image: $@"
	@QT_QPA_PLATFORM=offscreen BUILD_DIR=$(TOP_DIR) openroad -no_splash -exit $(TOP_FLOW)/image.tcl \
		> $(TOP_DIR)/logs/image.log 2>&1 || { tail -20 $(TOP_DIR)/logs/image.log; exit 1; }
	@test -s $@

# Floorplan and scan targets of the placed top
top-check: $(TOP_DIR)/7_place.odb
	python3 scripts/check_floorplan.py --level $(TOP) --floorplan $(TOP_DIR)/2_floorplan.def \
		--placed $(TOP_DIR)/7_place.def $(addprefix --lef ,$(TOP_LEF))

# Constraints and taps of the placed top
top-early: $(TOP_DIR)/7_place.odb
	@test -f signoff/$(TOP).toml || { echo "early: signoff/$(TOP).toml does not exist"; exit 1; }
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/7_place.def --out $(TOP_DIR)/early
