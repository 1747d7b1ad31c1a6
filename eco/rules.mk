# Revision-2 ECO rules

ECO_DIR := build/eco
ECO_RTL_DIR := $(ECO_DIR)/rtl
ECO_PART_DIR := $(ECO_DIR)/$(PART)
ECO_TOP_DIR := $(ECO_DIR)/$(TOP)
ECO_PATCH := eco/rev2.patch
ECO_PART_RTL := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(PART_RTL))

# The ECO runs beside the other back ends, so its sessions take four threads.
ECO_THREADS := 4

.PHONY: eco-rtl eco-synth eco-partition eco-equiv eco-top eco-signoff

eco-rtl: $(ECO_DIR)/stamps/rtl.stamp
eco-synth: $(ECO_PART_DIR)/1_synth.v

# Patch a copy of the revision-1 RTL
$(ECO_DIR)/stamps/rtl.stamp: $(ECO_PATCH) $(PART_RTL) $(TOP_RTL)
	@echo "eco: patching a copy of rtl/"
	@rm -rf $(ECO_RTL_DIR)
	@mkdir -p $(ECO_DIR)/stamps
	@cp -r rtl $(ECO_RTL_DIR)
	@patch -p1 -d $(ECO_DIR) --no-backup-if-mismatch --forward < $(ECO_PATCH)
	@touch $@

$(ECO_PART_RTL): $(ECO_DIR)/stamps/rtl.stamp

# Synthesize the patched partition
# The project's synthesis script runs through the stage wrapper, which caps its threads and keeps the inner stages as
# guides for the equivalence check.
ECO_SYNTH_SCRIPTS := $(SYNTH_SCRIPT) $(SYNTH_STAGES_SCRIPT)

$(ECO_PART_DIR)/stamps/1_synth.stamp: $(ECO_DIR)/stamps/rtl.stamp $(PART_SDC_FILES) $(ECO_SYNTH_SCRIPTS) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO_PART_RTL) $(PART_SDC_FILES) $(ECO_SYNTH_SCRIPTS) --text '$(SYNTH_COMMAND) $(PART_LIBERTY)'

$(ECO_PART_DIR)/1_synth.v: SYNTH_SCRIPT = $(lastword $(ECO_SYNTH_SCRIPTS))
$(ECO_PART_DIR)/1_synth.v: export CHECK_THREADS = $(ECO_THREADS)
$(ECO_PART_DIR)/1_synth.v: export STAGES_DIR = $(abspath $(ECO_PART_DIR)/stages)
$(ECO_PART_DIR)/1_synth.v: $(ECO_PART_DIR)/stamps/1_synth.stamp
	@mkdir -p $(ECO_PART_DIR)/reports
	@rm -rf $(STAGES_DIR)
	@echo "synthesis: $(PART) revision 2"
	@$(call synthesize,$(PART),$@,$(ECO_PART_DIR)/reports,$(PART_SDC),$(ECO_PART_RTL),$(PART_LIBERTY))

# Follow the revision-1 netlist and layout
# They are read, never made here, because the partition's own back end runs apart.
$(ECO_PART_DIR)/stamps/base.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(PART_DIR)/1_synth.v $(PART_DIR)/final.odb

# Patch from the revision-1 netlist to the revision-2 one
ECO_LEF := $(filter-out %asap7_tech_1x_201209.lef,$(PART_LEF))
$(ECO_PART_DIR)/patch.tsv: $(ECO_PART_DIR)/stamps/base.stamp $(ECO_PART_DIR)/1_synth.v eco/netlist_patch.py
	@echo "eco: patch of $(PART)"
	@python3 eco/netlist_patch.py --old $(PART_DIR)/1_synth.v --new $(ECO_PART_DIR)/1_synth.v \
		$(addprefix --lef ,$(ECO_LEF)) $(addprefix --liberty ,$(SYNTH_LIBERTY)) --out $@ \
		> $(ECO_PART_DIR)/patch.log 2>&1 || { tail -20 $(ECO_PART_DIR)/patch.log; exit 1; }
	@grep -E '^eco: [0-9]' $(ECO_PART_DIR)/patch.log

# Start from a copy of the routed revision-1 partition
$(ECO_PART_DIR)/0_base.odb: $(ECO_PART_DIR)/stamps/base.stamp
	@cp $(PART_DIR)/final.odb $@

eco-partition: $(ECO_PART_DIR)/final.gds $(ECO_PART_DIR)/views/$(PART).lef

$(eval $(call layout_stage,$(ECO_PART_DIR),final,eco/partition_eco.tcl,$(ECO_PART_DIR)/0_base.odb $(ECO_PART_DIR)/patch.tsv $(PART_SETUP) $(PART_SDC_FILES)))

# Stream the patched layout
ECO_KIT := $(FLOW_HOME)/platforms/asap7
ECO_CELL_GDS := $(ECO_KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(ECO_KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
$(ECO_PART_DIR)/final.gds: $(ECO_PART_DIR)/final.odb flow/lib/merge_gds.py
	@echo "gds: $@"
	@klayout -zz -r flow/lib/merge_gds.py -rd routed_def=$(ECO_PART_DIR)/final.def -rd out=$@ \
		-rd lyt=$(ECO_KIT)/KLayout/asap7.lyt -rd allow_empty='fake.*' \
		-rd lefs="$(abspath $(PART_LEF))" -rd gds="$(ECO_CELL_GDS)" \
		> $(ECO_PART_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_PART_DIR)/logs/gds.log; exit 1; }
	@grep '^gds:' $(ECO_PART_DIR)/logs/gds.log

# Abstract and timing views, one corner a session
$(eval $(call extraction,$(ECO_PART_DIR),))

$(ECO_PART_DIR)/views/$(PART).lef: $(ECO_PART_DIR)/final.odb $(ECO_PART_DIR)/final.gds $(ECO_PART_DIR)/extracted.spef eco/partition_views.tcl $(PART_FLOW)/views.tcl $(ABSTRACT_SCRIPT) scripts/absorb_pin_shapes.py scripts/split_supply_pins.py scripts/add_cut_obstructions.py $(VIEW_SCRIPTS)
	@mkdir -p $(ECO_PART_DIR)/views
	@for corner in SS TT FF; do \
		echo "layout: views at $$corner"; \
		export VIEW_CORNER=$$corner LIBERTY_COPIES=$(LIBERTY_COPIES); \
		$(call layout,eco/partition_views.tcl,$(ECO_PART_DIR),$(ECO_PART_DIR)/logs/views_$$corner.log) || exit 1; \
	done
	@$(call add_cuts,$@,$(ECO_PART_DIR)/final.gds,$(ECO_PART_DIR)/logs/views_cuts.log)

# Prove the ECO netlist against the patched RTL
# Only a clean proof passes, because an undecided point can hide a real difference.
eco-equiv: $(ECO_PART_DIR)/final.odb
	@$(call check_eco_equiv,$(PART),$(ECO_PART_DIR)/final.v,$(ECO_PART_DIR)/stages,$(ECO_PART_DIR)/equiv,$(ECO_PART_RTL),$(PART_LIBERTY),$(ECO_THREADS))

# Top level with the revision-2 partition
# The top's netlist and layout are frozen, so its own files are copied, its GDS is merged again with the new
# partition GDS, and it is timed again with the new views.
ECO_VIEWS := $(ECO_PART_DIR)/views
ECO_TOP_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(ECO_VIEWS)/$(PART).lef

$(ECO_TOP_DIR)/stamps/base.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(TOP_DIR)/1_synth.v $(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.spef

$(ECO_TOP_DIR)/final.odb: $(ECO_TOP_DIR)/stamps/base.stamp
	@cp $(TOP_DIR)/1_synth.v $(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.spef $(ECO_TOP_DIR)/
	@echo "eco: copied the revision-1 top layout"

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/final.odb $(ECO_PART_DIR)/final.gds $(ECO_VIEWS)/$(PART).lef flow/lib/merge_gds.py
	@mkdir -p $(ECO_TOP_DIR)/logs
	@echo "gds: $@"
	@klayout -zz -r flow/lib/merge_gds.py -rd routed_def=$(ECO_TOP_DIR)/final.def -rd out=$@ \
		-rd lyt=$(ECO_KIT)/KLayout/asap7.lyt -rd allow_empty='fake.*' \
		-rd lefs="$(abspath $(ECO_TOP_LEF))" -rd gds="$(ECO_CELL_GDS) $(ECO_PART_DIR)/final.gds" \
		> $(ECO_TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/logs/gds.log; exit 1; }
	@grep '^gds:' $(ECO_TOP_DIR)/logs/gds.log

$(ECO_TOP_DIR)/reports/final_rev2.rpt: export PARTITION_VIEWS = $(ECO_VIEWS)
$(ECO_TOP_DIR)/reports/final_rev2.rpt: $(ECO_TOP_DIR)/final.odb $(ECO_VIEWS)/$(PART).lef eco/top_timing.tcl $(TOP_SETUP)
	@mkdir -p $(ECO_TOP_DIR)/logs
	@echo "layout: $(TOP) timing with the revision-2 views"
	@$(call layout,eco/top_timing.tcl,$(ECO_TOP_DIR),$(ECO_TOP_DIR)/logs/timing.log)

# Netlist of the revision-1 top with every cell, fill and taps too, which the revision-2 top's frozen check starts from
$(TOP_DIR)/final.v: $(TOP_DIR)/final.odb flow/handoff/write_netlist.tcl
	@echo "layout: netlist of $(TOP_DIR)/final.odb"
	@NETLIST_OUT=$@ NETLIST_PHYSICAL=1 $(call layout,flow/handoff/write_netlist.tcl,$(TOP_DIR),$(TOP_DIR)/logs/final_netlist.log)

eco-top: $(ECO_TOP_DIR)/final.gds $(ECO_TOP_DIR)/reports/final_rev2.rpt $(TOP_DIR)/final.v

# Abstract and timing views of the revision-2 top, with the revision-2 partition's timing, one mode and corner a
# session
.PHONY: eco-top-views
eco-top-views: $(ECO_TOP_DIR)/views/$(TOP).lef

$(eval $(call extraction,$(ECO_TOP_DIR),$(ECO_VIEWS)/$(PART).lef))

$(ECO_TOP_DIR)/views/$(TOP).lef: export PARTITION_VIEWS = $(ECO_VIEWS)
$(ECO_TOP_DIR)/views/$(TOP).lef: $(ECO_TOP_DIR)/final.odb $(ECO_TOP_DIR)/extracted.spef $(ECO_VIEWS)/$(PART).lef $(TOP_FLOW)/views.tcl $(ABSTRACT_SCRIPT) scripts/absorb_pin_shapes.py $(VIEW_SCRIPTS) $(TOP_SETUP) $(TOP_SDC_FILES)
	@$(call top_views,$(ECO_TOP_DIR),revision-2 top)

# Sign-off of both levels, the partition first
eco-signoff: eco-partition eco-top
	signoff run signoff/$(PART)_rev2.toml -j $(ECO_THREADS) --out build/signoff/$(PART)_rev2
	signoff run signoff/$(TOP)_rev2.toml -j $(ECO_THREADS) --out build/signoff/$(TOP)_rev2

# The ECO leaves the top's layout as revision 1 made it
# Sign-off's frozen check compares the revision-2 top with the revision-1 netlist, so this comparison of the two DEFs
# adds placement, wires and pins.
.PHONY: eco-top-same
eco-top-same: $(ECO_TOP_DIR)/final.gds
	@python3 scripts/same_layout.py $(TOP_DIR)/final.def $(ECO_TOP_DIR)/final.def
