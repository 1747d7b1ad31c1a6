# Top-level rules

TOP := kilim_dpu
TOP_DIR := build/$(TOP)
TOP_RTL := rtl/kilim_pkg.sv $(wildcard rtl/common/*.sv) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/$(TOP).func.sdc
TOP_SDC_FILES := $(wildcard constraints/$(TOP)*.sdc)
TOP_FLOW := flow/$(TOP)
TOP_SETUP := $(TOP_FLOW)/setup.tcl $(FLOW_LIB)
TOP_CORNERS := $(TOP_FLOW)/corners.tcl $(PART_DIR)/views/$(PART)_ff.lib $(PART_DIR)/views/$(PART)_latency.txt

# The partition enters as its abstract and slow-corner view
TOP_VIEW_LEF := $(PART_DIR)/views/$(PART).lef
TOP_VIEW_LIB := $(PART_DIR)/views/$(PART)_ss.lib
TOP_LIBERTY := $(SYNTH_LIBERTY) $(TOP_VIEW_LIB)
TOP_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_VIEW_LEF)

.PHONY: synth-top top-floorplan top-pdn top-scan-swap top-global-place top-scan-stitch top-place \
	top-image top-check top-early top-cts top-route top-final top-routed-image top-signoff

synth-top: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-scan-swap: $(TOP_DIR)/4_scan_swap.odb
top-global-place: $(TOP_DIR)/5_global_place.odb
top-scan-stitch: $(TOP_DIR)/6_scan_stitch.odb
top-place: $(TOP_DIR)/7_place.odb
top-image: $(TOP_DIR)/$(TOP).png
top-cts: $(TOP_DIR)/8_cts.odb
top-route: $(TOP_DIR)/9_route.odb
top-final: $(TOP_DIR)/final.gds
top-routed-image: $(TOP_DIR)/$(TOP)_routed.png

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

# The stitching reads the partition chains' lengths from the partition's own stitching log
$(PART_DIR)/logs/6_scan_stitch.log: $(PART_DIR)/6_scan_stitch.odb
	@test -s $@ || { echo "layout: $@ was not written"; exit 1; }

$(eval $(call layout_stage,$(TOP_DIR),6_scan_stitch,$(TOP_FLOW)/scan_stitch.tcl,$(TOP_DIR)/5_global_place.odb $(TOP_SETUP) $(PART_DIR)/logs/6_scan_stitch.log))
$(eval $(call layout_stage,$(TOP_DIR),7_place,$(TOP_FLOW)/place.tcl,$(TOP_DIR)/6_scan_stitch.odb $(TOP_SETUP)))
$(eval $(call layout_stage,$(TOP_DIR),8_cts,$(TOP_FLOW)/clock.tcl,$(TOP_DIR)/7_place.odb $(TOP_SETUP) $(TOP_CORNERS) $(TOP_SDC_FILES)))
$(eval $(call layout_stage,$(TOP_DIR),9_route,$(TOP_FLOW)/route.tcl,$(TOP_DIR)/8_cts.odb $(TOP_SETUP) $(TOP_CORNERS) $(TOP_SDC_FILES)))
$(eval $(call layout_stage,$(TOP_DIR),final,$(TOP_FLOW)/final.tcl,$(TOP_DIR)/9_route.odb $(TOP_SETUP) $(TOP_CORNERS) $(TOP_SDC_FILES)))

# Stream the final layout with the kit's cells and the partition's own GDS
TOP_KIT_DIR := $(FLOW_HOME)/platforms/asap7
TOP_GDS := $(TOP_KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(TOP_KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $(PART_DIR)/final.gds
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(PART_DIR)/final.gds flow/lib/merge_gds.py
	@echo "gds: $@"
	@klayout -zz -r flow/lib/merge_gds.py -rd routed_def=$(TOP_DIR)/final.def -rd out=$@ \
		-rd lyt=$(TOP_KIT_DIR)/KLayout/asap7.lyt -rd allow_empty='fake.*' \
		-rd lefs="$(abspath $(TOP_LEF))" -rd gds="$(TOP_GDS)" \
		> $(TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/gds.log; exit 1; }
	@grep '^gds:' $(TOP_DIR)/logs/gds.log

# Picture of the routed top
$(TOP_DIR)/$(TOP)_routed.png: $(TOP_DIR)/final.odb $(TOP_FLOW)/routed_image.tcl
	@echo "image: $@"
	@QT_QPA_PLATFORM=offscreen BUILD_DIR=$(TOP_DIR) openroad -no_splash -exit $(TOP_FLOW)/routed_image.tcl \
		> $(TOP_DIR)/logs/routed_image.log 2>&1 || { tail -20 $(TOP_DIR)/logs/routed_image.log; exit 1; }
	@test -s $@

# Full sign-off of the final top
# It needs the partition's own passing run for the levels check, and takes most of the machine, so run nothing heavy beside it.
top-signoff: $(TOP_DIR)/final.gds
	signoff run signoff/$(TOP).toml --out build/signoff/$(TOP)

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
