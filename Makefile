# Kilim-DPU implementation

include tools/tools.mk

SHELL := /bin/bash
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
STAMP := python3 scripts/stamp.py
FLOW_LIB := $(wildcard flow/lib/*.tcl)

# Slow corner for synthesis, LVT and SLVT
SYNTH_LIBERTY := $(KIT_LIB)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz

.PHONY: FORCE
FORCE:

# A stage that fails leaves no target behind, so that the next make runs it again
.DELETE_ON_ERROR:

# One layout stage: $(call layout_stage,BUILD_DIR,STAGE,SCRIPT,INPUTS)
define layout_stage
$(1)/stamps/$(2).stamp: $(4) $(3) FORCE
	@$$(STAMP) $$@ $(4) $(3) --text '$$(PNR_COMMAND)'

$(1)/$(2).odb: $(1)/stamps/$(2).stamp
	@mkdir -p $(1)/logs
	@echo "layout: $(2)"
	@$$(call layout,$(3),$(1),$(1)/logs/$(2).log)
endef

# Sign-off's timer: $(call handoff_timer,SCRIPT,LOG)
# Extraction, hand-off constraints and their checks run in OpenROAD on the DEF, as sign-off's do. The router's own
# extractor gives about 6% more capacitance, which moved the worst slacks by up to 13 ps, and in the router sign-off's
# helper takes its other branch, which picked another reference register in 28 of 36 cases.
HANDOFF_TIMER = openroad -no_splash -threads $(CHECK_THREADS) -exit
handoff_timer = $(HANDOFF_TIMER) $(1) > $(2) 2>&1

# Parasitics of a final layout as sign-off extracts them: $(call extraction,BUILD_DIR,PARTITION_LEF)
# The timing views are written from them, and they are handed off with the views.
define extraction
$(1)/stamps/extract.stamp: $(1)/final.odb $(2) FORCE
	@$$(STAMP) $$@ $(1)/final.def $(2) flow/handoff/extract.tcl flow/lib/kit.tcl --text '$$(HANDOFF_TIMER)'

$(1)/extracted.spef: $(1)/stamps/extract.stamp
	@mkdir -p $(1)/logs
	@echo "extract: $(1)"
	@BUILD_DIR=$(1) $(if $(2),PARTITION_VIEWS=$(patsubst %/,%,$(dir $(2)))) SPEF_OUT=$$@ \
		$$(call handoff_timer,flow/handoff/extract.tcl,$(1)/logs/extract.log) || { tail -20 $(1)/logs/extract.log; exit 1; }
	@grep '^extract: wrote' $(1)/logs/extract.log
endef

# Copy the kit's sequential cells as sign-off's timer reads them, without a condition on the clock gates' falling arcs
# With scan_en held high the condition disables the default arc in OpenSTA and moves the gated registers' clock
# (0.7 ps on the partition's mean at SS).
LIBERTY_COPIES := build/liberty
$(LIBERTY_COPIES)/copied.stamp: scripts/handoff_sdc.py
	@mkdir -p $(@D)
	@python3 scripts/handoff_sdc.py liberty --out $(@D) $(wildcard $(KIT_LIB)/asap7sc7p5t_SEQ_*LVT_*_nldm_*.lib) \
		> $(@D)/copied.log || { cat $(@D)/copied.log; exit 1; }
	@touch $@

# Inputs of every timing view stage
VIEW_SCRIPTS := flow/handoff/timing_view.tcl scripts/liberty_arcs.py $(LIBERTY_COPIES)/copied.stamp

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
	partition-scan-stitch partition-place partition-views partition-image partition-check partition-early \
	partition-cts partition-route partition-final partition-routed-image partition-signoff

synth-partition: $(PART_DIR)/1_synth.v
partition-floorplan: $(PART_DIR)/2_floorplan.odb
partition-pdn: $(PART_DIR)/3_pdn.odb
partition-scan-swap: $(PART_DIR)/4_scan_swap.odb
partition-global-place: $(PART_DIR)/5_global_place.odb
partition-scan-stitch: $(PART_DIR)/6_scan_stitch.odb
partition-place: $(PART_DIR)/7_place.odb
partition-cts: $(PART_DIR)/8_cts.odb
partition-route: $(PART_DIR)/9_route.odb
partition-final: $(PART_DIR)/final.gds
partition-views: $(PART_DIR)/views/$(PART).lef
partition-image: $(PART_DIR)/$(PART).png
partition-routed-image: $(PART_DIR)/$(PART)_routed.png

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
$(eval $(call layout_stage,$(PART_DIR),8_cts,$(PART_FLOW)/clock.tcl,$(PART_DIR)/7_place.odb $(PART_SETUP) $(PART_SDC_FILES)))
$(eval $(call layout_stage,$(PART_DIR),9_route,$(PART_FLOW)/route.tcl,$(PART_DIR)/8_cts.odb $(PART_SETUP) $(PART_SDC_FILES)))
$(eval $(call layout_stage,$(PART_DIR),final,$(PART_FLOW)/final.tcl,$(PART_DIR)/9_route.odb $(PART_SETUP) $(PART_SDC_FILES)))

# Stream the final layout with the kit's cell GDS
# The memories have no GDS and stay empty cells, which sign-off reads as black boxes.
PART_KIT := $(FLOW_HOME)/platforms/asap7
PART_GDS := $(PART_KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(PART_KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
$(PART_DIR)/final.gds: $(PART_DIR)/final.odb flow/lib/merge_gds.py
	@echo "gds: $@"
	@klayout -zz -r flow/lib/merge_gds.py -rd routed_def=$(PART_DIR)/final.def -rd out=$@ \
		-rd lyt=$(PART_KIT)/KLayout/asap7.lyt -rd allow_empty='fake.*' \
		-rd lefs="$(abspath $(PART_LEF))" -rd gds="$(PART_GDS)" \
		> $(PART_DIR)/logs/gds.log 2>&1 || { tail -20 $(PART_DIR)/logs/gds.log; exit 1; }
	@grep '^gds:' $(PART_DIR)/logs/gds.log

# Abstract and timing views of the final layout, one corner a session
# The abstract then gets the partition's via cuts near its edges from the GDS (scripts/add_cut_obstructions.py):
# cuts on V3 to V5 within the 2 um band where the top routes to the pins, and on V1 and V2 within 0.1 um, beyond
# which no top cut on those layers comes near one of the partition's.
PART_CUTS := V1:21/0:0.1 V2:25/0:0.1 V3:35/0:2.0 V4:45/0:2.0 V5:55/0:2.0
add_cuts = klayout -zz -r scripts/add_cut_obstructions.py -rd lef=$(1) -rd gds=$(2) -rd cuts="$(PART_CUTS)" > $(3) 2>&1 \
	|| { tail -5 $(3); exit 1; }; grep '^cut obstructions:' $(3)
$(eval $(call extraction,$(PART_DIR),))

PART_VIEW_INPUTS := $(PART_DIR)/final.odb $(PART_DIR)/final.gds $(PART_DIR)/extracted.spef $(PART_FLOW)/views.tcl \
	$(ABSTRACT_SCRIPT) scripts/absorb_pin_shapes.py scripts/split_supply_pins.py scripts/add_cut_obstructions.py \
	$(VIEW_SCRIPTS) $(PART_SETUP) $(PART_SDC_FILES)
$(PART_DIR)/stamps/views.stamp: $(PART_VIEW_INPUTS) FORCE
	@$(STAMP) $@ $(PART_VIEW_INPUTS) --text '$(PNR_COMMAND) $(PART_CUTS)'

$(PART_DIR)/views/$(PART).lef: $(PART_DIR)/stamps/views.stamp
	@mkdir -p $(PART_DIR)/views $(PART_DIR)/logs
	@for corner in SS TT FF; do \
		echo "layout: views at $$corner"; \
		export VIEW_CORNER=$$corner LIBERTY_COPIES=$(LIBERTY_COPIES); \
		$(call layout,$(PART_FLOW)/views.tcl,$(PART_DIR),$(PART_DIR)/logs/views_$$corner.log) || exit 1; \
	done
	@$(call add_cuts,$@,$(PART_DIR)/final.gds,$(PART_DIR)/logs/views_cuts.log)

# The timing views and the register latency come with the abstract
$(addprefix $(PART_DIR)/views/$(PART),_ss.lib _tt.lib _ff.lib _latency.txt): $(PART_DIR)/views/$(PART).lef
	@test -s $@ || { echo "views: $@ was not written"; exit 1; }

# Picture of the placed partition, drawn from the DEF by OpenROAD
$(PART_DIR)/$(PART).png: $(PART_DIR)/7_place.odb $(PART_FLOW)/image.tcl
	@echo "image: $@"
	@QT_QPA_PLATFORM=offscreen BUILD_DIR=$(PART_DIR) openroad -no_splash -exit $(PART_FLOW)/image.tcl \
		> $(PART_DIR)/logs/image.log 2>&1 || { tail -20 $(PART_DIR)/logs/image.log; exit 1; }
	@test -s $@

# Picture of the routed partition
$(PART_DIR)/$(PART)_routed.png: $(PART_DIR)/final.odb $(PART_FLOW)/routed_image.tcl
	@echo "image: $@"
	@QT_QPA_PLATFORM=offscreen BUILD_DIR=$(PART_DIR) openroad -no_splash -exit $(PART_FLOW)/routed_image.tcl \
		> $(PART_DIR)/logs/routed_image.log 2>&1 || { tail -20 $(PART_DIR)/logs/routed_image.log; exit 1; }
	@test -s $@

# Floorplan and scan targets of the placed partition
# The chains are traced through the repair buffers too, which the floorplan check does not follow.
partition-check: $(PART_DIR)/7_place.odb
	python3 scripts/trace_scan_chains.py --def $(PART_DIR)/7_place.def --chains 4 $(addprefix --lef ,$(PART_LEF))
	python3 scripts/check_floorplan.py --level $(PART) --floorplan $(PART_DIR)/2_floorplan.def \
		--placed $(PART_DIR)/7_place.def $(addprefix --lef ,$(PART_LEF))

# Slack of the memory path groups after placement and behind the tree
# PATH_GROUPS_DIR names another partition build folder, such as one of an earlier release, to compare with it.
PATH_GROUPS_DIR ?= $(PART_DIR)
.PHONY: partition-path-groups
partition-path-groups: $(PART_DIR)/8_cts.odb
	@for stage in 7_place 8_cts; do \
		PATH_STAGE=$$stage $(call layout,flow/depth_partition/path_groups.tcl,$(PATH_GROUPS_DIR),$(PATH_GROUPS_DIR)/logs/path_groups_$$stage.log) || exit 1; \
	done

# Constraints and taps of the placed partition
partition-early: $(PART_DIR)/7_place.odb
	@test -f signoff/$(PART).toml || { echo "early: signoff/$(PART).toml does not exist"; exit 1; }
	signoff run signoff/$(PART).toml --early $(PART_DIR)/7_place.def --out $(PART_DIR)/early

# Full sign-off of the final layout
# It takes about 8 minutes here and much of the memory, so run nothing heavy beside it.
partition-signoff: $(PART_DIR)/final.gds
	signoff run signoff/$(PART).toml -j $(THREADS) --out build/signoff/$(PART)

# ---------------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------------

include flow/kilim_dpu/rules.mk

# ---------------------------------------------------------------------------
# Tests and continuous integration
# ---------------------------------------------------------------------------

.PHONY: model-test bench signoff-front signoff-front-partition signoff-front-top signoff-front-rev2 ci

# Check the reference model against hand-worked cases
model-test:
	python3 tests/test_model.py
	python3 tests/test_pending.py
	python3 tests/test_absorb_pin_shapes.py
	python3 tests/test_split_supply_pins.py

# Run every bench run on the RTL of both revisions
bench:
	tests/run_bench.sh
	tests/run_bench.sh --rev 2

# Show the twiddle fill check failing on each bound one cycle below the workload's largest figure
# The workload runs once with the interface's bounds, and again with each bound at its largest figure less one.
FILL_EDIT_DIR := build/bench/fill_edit
.PHONY: bench-fill-edit
bench-fill-edit:
	@mkdir -p $(FILL_EDIT_DIR)
	@BENCH_BUILD=$(FILL_EDIT_DIR)/base tests/run_bench.sh '+test=workload' > $(FILL_EDIT_DIR)/base.log 2>&1 \
		|| { tail -5 $(FILL_EDIT_DIR)/base.log; echo "bench-fill-edit: FAIL (the workload fails with the interface's bounds)"; exit 1; }
	@log=$(FILL_EDIT_DIR)/base/test=workload.log; \
	fill=$$(sed -n 's/^- twiddle fills: fill_cycles_max \([0-9]*\) .*/\1/p' $$log); \
	ready=$$(sed -n 's/^- readiness: ready_cycles_max \([0-9]*\) .*/\1/p' $$log); \
	test -n "$$fill" -a -n "$$ready" || { echo "bench-fill-edit: FAIL (no fill or ready figure in $$log)"; exit 1; }; \
	echo "bench-fill-edit: workload fill_cycles_max $$fill, ready_cycles_max $$ready"; \
	status=0; \
	for define in KILIM_FILL_BOUND=$$((fill - 1)) KILIM_READY_BOUND=$$((ready - 1)); do \
		name=$${define%%=*}; \
		BENCH_BUILD=$(FILL_EDIT_DIR)/$$name BENCH_DEFINES=+define+$$define tests/run_bench.sh '+test=workload' \
			> $(FILL_EDIT_DIR)/$$name.log 2>&1; \
		if grep -q 'BENCH FAIL.*twiddle fill check' $(FILL_EDIT_DIR)/$$name/test=workload.log; then \
			echo "bench-fill-edit: $$define fails, as it must"; \
		else echo "bench-fill-edit: $$define passes"; status=1; fi; \
	done; \
	if [ $$status = 0 ]; then echo "bench-fill-edit: PASS (both bounds one cycle too small fail)"; \
	else echo "bench-fill-edit: FAIL"; exit 1; fi

# Lock, design and bench checks of the sign-off command at both levels
# The top's design holds the partition's RTL too, so its mutants and coverage count every module. The top's
# configuration includes the supply points that its power grid stage writes, so that stage runs first.
signoff-front: signoff-front-partition signoff-front-top signoff-front-rev2

signoff-front-partition:
	signoff run signoff/$(PART).toml --only lock,design,bench,mutants,coverage --out build/signoff/front/$(PART)

signoff-front-top: $(TOP_DIR)/3_pdn.odb
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out build/signoff/front/$(TOP)

# Revision 2's benches run on the patched copy of the RTL
signoff-front-rev2: eco-rtl $(TOP_DIR)/3_pdn.odb
	signoff run signoff/$(PART)_rev2.toml --only lock,design,bench --out build/signoff/front/$(PART)_rev2
	signoff run signoff/$(TOP)_rev2.toml --only lock,design,bench --out build/signoff/front/$(TOP)_rev2

# The bench comes first, then each level through detailed routing and GDS with its own checks.
ci: model-test signoff-front-partition partition-final partition-check partition-early \
	top-place top-check top-early signoff-front-top signoff-front-rev2 top-final own-checks
	@echo "ci: done"

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------

include tools/checks.mk

CHECK_DIR := build/checks
LAYOUT_DIR := $(CHECK_DIR)/layout
SIGNOFF_OUT := build/signoff

# Name the last layout stage of a level: $(call last_stage,LEVEL), in a recipe
# The stages are looked up when the recipe runs, because CI builds them in the same make call.
last_stage = $$(for stage in final 9_route 8_cts 7_place; do \
	test -f build/$(1)/$$stage.odb && { echo $$stage; break; }; done)

.PHONY: layout-netlists equiv-partition equiv-top scan-shift reset-xcheck flat-timing targets targets-ir own-checks

# Write each level's netlist and parasitics from its last layout stage
# The databases are read as they stand, so a check never starts the layout flow.
# A stage without extracted parasitics gets the placement estimate.
layout-netlists:
	@mkdir -p $(LAYOUT_DIR)
	@for level in $(PART) $(TOP); do \
		stage=$(call last_stage,$$level); \
		test -n "$$stage" || { echo "layout: build/$$level holds no placed database"; exit 1; }; \
		spef=build/$$level/$$stage.spef; test -f $$spef || spef=; \
		echo "layout: netlist of build/$$level/$$stage.odb, parasitics $${spef:-estimated from placement}"; \
		echo $$stage > $(LAYOUT_DIR)/$$level.stage; \
		CHECK_DIR=$(LAYOUT_DIR) CHECK_THREADS=$(CHECK_THREADS) FLAT_STEP=export FLAT_LEVEL=$$level \
			FLAT_DB=build/$$level/$$stage.odb FLAT_SPEF=$$spef \
			$(call check_layout,scripts/flat_timing.tcl,$(LAYOUT_DIR)/$$level.log) \
			|| { tail -20 $(LAYOUT_DIR)/$$level.log; exit 1; }; \
	done

# Prove each level's layout netlist against the RTL
equiv-partition: layout-netlists
	@$(call check_equiv,$(PART),$(LAYOUT_DIR)/$(PART).v,$(CHECK_DIR)/equiv/$(PART),$(PART_RTL),$(PART_LIBERTY),clk) \
		&& echo "equiv-partition: PASS" || { echo "equiv-partition: FAIL"; exit 1; }

equiv-top: layout-netlists
	@$(call check_equiv,$(TOP),$(LAYOUT_DIR)/$(TOP).v,$(CHECK_DIR)/equiv/$(TOP),$(TOP_RTL),$(TOP_LIBERTY),clk reg_clk) \
		&& echo "equiv-top: PASS" || { echo "equiv-top: FAIL"; exit 1; }

# Scan chain listings, traced from the layout netlists
# The layout netlists hold the hand-off netlists' cells and nets, plus fill and tap cells, which have no pins. The
# listings are handed off, so they are written only from final databases. The top's listing takes each partition
# chain from the partition's listing of the same revision.
SCAN_LISTING_DIR := $(CHECK_DIR)/scan_listing
.PHONY: scan-listings

# $(call scan_listing,LEVEL,REVISION,NETLIST,DATABASE[,PARTITION_LISTING]), in a recipe
scan_listing = out=$(SCAN_LISTING_DIR)/rev$(2)/$(1).scan; rm -f $$out; mkdir -p $(SCAN_LISTING_DIR)/rev$(2); \
	python3 scripts/scan_listing.py --level $(1) --revision $(2) --netlist $(3) --database $(4) \
		$(if $(5),--partition-listing $(5)) --out $$out > $${out%.scan}.log 2>&1 \
		|| { tail -5 $${out%.scan}.log; echo "scan-listings: FAIL"; exit 1; }; \
	grep -E '^listing: (wrote|FAIL)' $${out%.scan}.log

# Stop unless both layout netlists come from final databases, in a recipe
final_netlists = for level in $(PART) $(TOP); do grep -qx final $(LAYOUT_DIR)/$$level.stage || { \
	echo "scan-listings: FAIL $(LAYOUT_DIR)/$$level.v is from $$(cat $(LAYOUT_DIR)/$$level.stage), not final"; \
	exit 1; }; done

$(SCAN_LISTING_DIR)/rev1/$(PART).scan: layout-netlists scripts/scan_listing.py
	@$(final_netlists)
	@$(call scan_listing,$(PART),1,$(LAYOUT_DIR)/$(PART).v,$(PART_DIR)/final.odb)

$(SCAN_LISTING_DIR)/rev1/$(TOP).scan: $(SCAN_LISTING_DIR)/rev1/$(PART).scan
	@$(call scan_listing,$(TOP),1,$(LAYOUT_DIR)/$(TOP).v,$(TOP_DIR)/final.odb,$<)

# Shift through every chain of both levels, each chain's length and parity taken from the listings
scan-shift: $(SCAN_LISTING_DIR)/rev1/$(PART).scan $(SCAN_LISTING_DIR)/rev1/$(TOP).scan
	@CHECK_THREADS=$(CHECK_THREADS) python3 scripts/scan_shift.py --work $(CHECK_DIR)/scan --simulator "$(CHECK_SIM)" \
		--partition $(LAYOUT_DIR)/$(PART).v --partition-listing $(SCAN_LISTING_DIR)/rev1/$(PART).scan \
		--top $(LAYOUT_DIR)/$(TOP).v --top-listing $(SCAN_LISTING_DIR)/rev1/$(TOP).scan \
		&& echo "scan-shift: PASS" || { echo "scan-shift: FAIL"; exit 1; }

# Release both resets from an unknown start on the synthesized netlists
reset-xcheck:
	@CHECK_THREADS=$(CHECK_THREADS) python3 scripts/reset_xcheck.py --work $(CHECK_DIR)/reset --simulator "$(CHECK_SIM)" \
		--top $(TOP_DIR)/1_synth.v --partition $(PART_DIR)/1_synth.v \
		&& echo "reset-xcheck: PASS" || { echo "reset-xcheck: FAIL"; exit 1; }

# Sweep a core reset over the apply handshake, reg_clk from 100 down to 17.6 MHz
.PHONY: apply-reset-sweep
apply-reset-sweep:
	@CHECK_THREADS=$(CHECK_THREADS) scripts/apply_reset_sweep.sh --simulator "$(CHECK_SIM)" \
		--work $(CHECK_DIR)/apply_reset 10 23.3 30 56.8

# Time the top with all eight partitions flat, in both modes at SS and FF
flat-timing: layout-netlists
	@status=0; propagated=1; \
	grep -qx 7_place $(LAYOUT_DIR)/$(PART).stage $(LAYOUT_DIR)/$(TOP).stage && propagated=0; \
	for mode in func scan_shift; do \
		for corner in SS FF; do \
			log=$(LAYOUT_DIR)/flat.$$mode.$$corner.log; result=pass; \
			CHECK_DIR=$(LAYOUT_DIR) CHECK_THREADS=$(CHECK_THREADS) FLAT_STEP=time FLAT_MODE=$$mode FLAT_CORNER=$$corner \
				FLAT_PROPAGATED=$$propagated $(call check_layout,scripts/flat_timing.tcl,$$log) || result=fail; \
			grep -E '^flat:' $$log || { tail -5 $$log; result=fail; }; \
			python3 scripts/pending.py flat-timing/$$mode/$$corner $$result || status=1; \
		done; \
	done; \
	if [ $$status = 0 ]; then echo "flat-timing: PASS (misses only where listed in signoff/pending)"; \
	else echo "flat-timing: FAIL"; exit 1; fi

# Targets that sign-off does not measure
# The IR drop of partition plus top needs both full sign-off runs, so targets-ir adds it once they have run.
TARGETS_COMMAND = python3 scripts/targets.py --partition-floorplan $(PART_DIR)/2_floorplan.def \
	--partition $(PART_DIR)/$(call last_stage,$(PART)).def --top $(TOP_DIR)/$(call last_stage,$(TOP)).def \
	$(addprefix --lef ,$(sort $(PART_LEF) $(TOP_LEF))) --clock-report $(LAYOUT_DIR)/clock.func.SS.rpt

targets:
	@$(TARGETS_COMMAND) && echo "targets: PASS (misses only where listed in signoff/pending)" \
		|| { echo "targets: FAIL"; exit 1; }

targets-ir: top-ir
	@$(TARGETS_COMMAND) --signoff $(PART)=$(SIGNOFF_OUT)/$(PART)/report.json \
		--drops $(TOP)=$(TOP_IR_DIR)/drops.txt \
		&& echo "targets-ir: PASS (misses only where listed in signoff/pending)" || { echo "targets-ir: FAIL"; exit 1; }

# Static drop of the top's grid with each partition's current spread over its M6 to M7 vias
# Sign-off's ir check takes each partition as one sink at its centre (see signoff/pending). This check stands in for
# the top: it reads the instances' power from the top's full sign-off run, the partition's power from its own run,
# and the bump points that the grid stage writes, at the typical corner's 0.7 V.
TOP_IR_DIR := $(CHECK_DIR)/top_ir
IR_VOLTS := 0.7

# $(call top_ir,KEY,TOP_ODB,TOP_REPORT_DIR,PARTITION_REPORT_DIR,OUT_DIR), in a recipe
define top_ir
	@mkdir -p $(5)
	@partition_w=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"] / 1000.0)' \
		$(4)/report.json) || { echo "$(1): FAIL no partition power in $(4)/report.json"; exit 1; }; \
	limit=$$(sed -n 's/^ir_drop_pct = //p' signoff/$(TOP).limits.toml); \
	ODB=$(2) SOURCES=$(TOP_DIR)/power_sources.toml INSTANCE_POWER=$(3)/power/instances.tsv \
		PARTITION_W=$$partition_w VOLTS=$(IR_VOLTS) LIMIT_PCT=$$limit OUT=$(5) \
		$(call check_layout,scripts/top_ir.tcl,$(5)/top_ir.log); status=$$?; \
	grep '^top-ir:' $(5)/top_ir.log | grep -v ' over '; \
	python3 scripts/pending.py $(1) $$( [ $$status = 0 ] && echo pass || echo fail ) || exit 1
endef

.PHONY: top-ir top-ir-rev2
top-ir:
	$(call top_ir,top-ir,$(TOP_DIR)/final.odb,$(SIGNOFF_OUT)/$(TOP),$(SIGNOFF_OUT)/$(PART),$(TOP_IR_DIR))

# The revision-2 top, with the revision-2 partition's power, after both revision-2 sign-off runs
top-ir-rev2:
	$(call top_ir,top-ir-rev2,build/eco/$(TOP)/final.odb,$(SIGNOFF_OUT)/$(TOP)_rev2,$(SIGNOFF_OUT)/$(PART)_rev2,$(CHECK_DIR)/top_ir_rev2)

# Cut spacing between the top's and the partitions' vias on the whole die, which sign-off's DRC samples
# $(call boundary_cuts,GDS,NAME)
boundary_cuts = klayout -zz -r scripts/check_boundary_cuts.py -rd gds=$(1) -rd block=$(PART) > $(CHECK_DIR)/$(2).log 2>&1; \
	status=$$?; grep -E '^(cuts:|CUTS)' $(CHECK_DIR)/$(2).log; test $$status -eq 0 && echo "$(2): PASS" || { echo "$(2): FAIL"; exit 1; }
.PHONY: boundary-cuts
boundary-cuts: $(TOP_DIR)/final.gds
	@mkdir -p $(CHECK_DIR)
	@$(call boundary_cuts,$(TOP_DIR)/final.gds,boundary-cuts)

own-checks: bench bench-fill-edit apply-reset-sweep equiv-partition equiv-top scan-shift reset-xcheck flat-timing targets \
	boundary-cuts

# Revision 2
include eco/rules.mk

# Revision 2: the ECO partition's netlist in the revision-1 top
# The ECO puts its one added flip-flop, u_entry.burst_sat, into partition chain 0 (eco/README.rst). The listings
# are traced from the ECO netlist, and a wrong length fails the shift, since each chain's output is expected after
# exactly its length.
REV2_LAYOUT_DIR := $(CHECK_DIR)/layout_rev2
.PHONY: scan-shift-rev2 reset-xcheck-rev2 own-checks-rev2
$(REV2_LAYOUT_DIR)/$(PART).v: $(ECO_PART_DIR)/final.odb
	@mkdir -p $(REV2_LAYOUT_DIR)
	@CHECK_DIR=$(REV2_LAYOUT_DIR) CHECK_THREADS=$(CHECK_THREADS) FLAT_STEP=export FLAT_LEVEL=$(PART) \
		FLAT_DB=$(ECO_PART_DIR)/final.odb FLAT_SPEF=$(ECO_PART_DIR)/final.spef \
		$(call check_layout,scripts/flat_timing.tcl,$(REV2_LAYOUT_DIR)/$(PART).log) \
		|| { tail -20 $(REV2_LAYOUT_DIR)/$(PART).log; exit 1; }

# The revision-2 top's netlist is the revision-1 top's, written from its database, which the ECO copies
$(SCAN_LISTING_DIR)/rev2/$(PART).scan: $(REV2_LAYOUT_DIR)/$(PART).v scripts/scan_listing.py
	@$(call scan_listing,$(PART),2,$<,$(ECO_PART_DIR)/final.odb)

$(SCAN_LISTING_DIR)/rev2/$(TOP).scan: layout-netlists $(SCAN_LISTING_DIR)/rev2/$(PART).scan
	@$(final_netlists)
	@$(call scan_listing,$(TOP),2,$(LAYOUT_DIR)/$(TOP).v,$(TOP_DIR)/final.odb,$(SCAN_LISTING_DIR)/rev2/$(PART).scan)

scan-listings: $(foreach revision,1 2,$(foreach level,$(PART) $(TOP),$(SCAN_LISTING_DIR)/rev$(revision)/$(level).scan))
	@echo "scan-listings: $(SCAN_LISTING_DIR)"

scan-shift-rev2: $(SCAN_LISTING_DIR)/rev2/$(PART).scan $(SCAN_LISTING_DIR)/rev2/$(TOP).scan
	@CHECK_THREADS=$(CHECK_THREADS) python3 scripts/scan_shift.py --work $(CHECK_DIR)/scan_rev2 --simulator "$(CHECK_SIM)" \
		--partition $(REV2_LAYOUT_DIR)/$(PART).v --partition-listing $(SCAN_LISTING_DIR)/rev2/$(PART).scan \
		--top $(LAYOUT_DIR)/$(TOP).v --top-listing $(SCAN_LISTING_DIR)/rev2/$(TOP).scan \
		&& echo "scan-shift-rev2: PASS" || { echo "scan-shift-rev2: FAIL"; exit 1; }

reset-xcheck-rev2: $(ECO_PART_DIR)/1_synth.v
	@CHECK_THREADS=$(CHECK_THREADS) python3 scripts/reset_xcheck.py --work $(CHECK_DIR)/reset_rev2 --simulator "$(CHECK_SIM)" \
		--top $(TOP_DIR)/1_synth.v --partition $(ECO_PART_DIR)/1_synth.v \
		&& echo "reset-xcheck-rev2: PASS" || { echo "reset-xcheck-rev2: FAIL"; exit 1; }

.PHONY: boundary-cuts-rev2
boundary-cuts-rev2: $(ECO_TOP_DIR)/final.gds
	@mkdir -p $(CHECK_DIR)
	@$(call boundary_cuts,$(ECO_TOP_DIR)/final.gds,boundary-cuts-rev2)

own-checks-rev2: scan-shift-rev2 reset-xcheck-rev2 boundary-cuts-rev2

# ---------------------------------------------------------------------------
# Hand-off views and the full sign-off
# ---------------------------------------------------------------------------

.PHONY: top-views handoff signoff

# Abstract and timing views of the final top, one mode and corner a session
$(eval $(call extraction,$(TOP_DIR),$(TOP_VIEW_LEF)))

TOP_VIEW_INPUTS := $(TOP_DIR)/final.odb $(TOP_DIR)/extracted.spef $(TOP_VIEW_LEF) $(PART_DIR)/views/$(PART)_ss.lib \
	$(PART_DIR)/views/$(PART)_tt.lib $(PART_DIR)/views/$(PART)_ff.lib $(TOP_FLOW)/views.tcl $(ABSTRACT_SCRIPT) \
	scripts/absorb_pin_shapes.py $(VIEW_SCRIPTS) $(TOP_SETUP) $(TOP_SDC_FILES)
$(TOP_DIR)/stamps/views.stamp: $(TOP_VIEW_INPUTS) FORCE
	@$(STAMP) $@ $(TOP_VIEW_INPUTS) --text '$(PNR_COMMAND)'

# $(call top_views,BUILD_DIR,LABEL), in a recipe
top_views = mkdir -p $(1)/views $(1)/logs; \
	for mode in func scan_shift; do for corner in SS TT FF; do \
		echo "layout: $(2) views of $$mode at $$corner"; \
		export VIEW_MODE=$$mode VIEW_CORNER=$$corner LIBERTY_COPIES=$(LIBERTY_COPIES); \
		$(call layout,$(TOP_FLOW)/views.tcl,$(1),$(1)/logs/views_$$mode.$$corner.log) || exit 1; \
	done; done

$(TOP_DIR)/views/$(TOP).lef: $(TOP_DIR)/stamps/views.stamp
	@$(call top_views,$(TOP_DIR),top)

top-views: $(TOP_DIR)/views/$(TOP).lef

# Netlist of a final database: $(call handoff_netlist,BUILD_DIR,OUT)
handoff_netlist = NETLIST_OUT=$(2) $(call layout,flow/handoff/write_netlist.tcl,$(1),$(1)/logs/netlist.log)

# Timing views of each level
# The partition's ports time alike in both modes, so it has one view a corner. The top has one a mode and corner,
# because test_mode reroutes its resets around their synchronizers in scan_shift.
PART_VIEW_LIBS := $(PART)_ss.lib $(PART)_tt.lib $(PART)_ff.lib
TOP_VIEW_LIBS := $(foreach mode,func scan_shift,$(foreach corner,ss tt ff,$(TOP)_$(mode)_$(corner).lib))

# Copy one level's views: $(call handoff_level,BUILD_DIR,VIEWS_DIR,LEVEL,OUT_DIR,SDC_DIR,VIEW_LIBS)
# The parasitics and constraints come from the hand-off constraint step (make handoff-sdc), which copies the
# parasitics that the views were written from.
define handoff_level
	@mkdir -p $(4)
	@cp $(1)/final.gds $(4)/$(3).gds
	@cp $(5)/$(3).spef $(4)/$(3).spef
	@cp $(2)/$(3).lef $(addprefix $(2)/,$(6)) $(4)/
	@cp $(5)/$(3).func.ss.sdc $(5)/$(3).func.tt.sdc $(5)/$(3).func.ff.sdc $(5)/$(3).scan_shift.ss.sdc \
		$(5)/$(3).scan_shift.tt.sdc $(5)/$(3).scan_shift.ff.sdc $(4)/
	@$(call handoff_netlist,$(1),$(4)/$(3).v)
	@echo "handoff: $(4)"
endef

# Both revisions at both levels: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC for each mode and corner,
# and the scan chain listing
# Revision 2 changes only the partition. Its top is the revision-1 top's layout with the new partition GDS, and its
# timing views are written again with the revision-2 partition's views.
HANDOFF_DIR := build/handoff

# The listing of the views names the sign-off runs that judged them and their commit, from this checkout or from the
# release run's
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
HANDOFF_SIGNOFF_COMMIT ?= $(shell git rev-parse --short HEAD)
handoff: partition-final partition-views top-final top-views eco-partition eco-top eco-top-views handoff-sdc
	@rm -rf $(HANDOFF_DIR)
	$(call handoff_level,$(PART_DIR),$(PART_DIR)/views,$(PART),$(HANDOFF_DIR)/rev1/$(PART),$(HANDOFF_SDC_DIR)/rev1/$(PART),$(PART_VIEW_LIBS))
	$(call handoff_level,$(TOP_DIR),$(TOP_DIR)/views,$(TOP),$(HANDOFF_DIR)/rev1/$(TOP),$(HANDOFF_SDC_DIR)/rev1/$(TOP),$(TOP_VIEW_LIBS))
	$(call handoff_level,$(ECO_PART_DIR),$(ECO_PART_DIR)/views,$(PART),$(HANDOFF_DIR)/rev2/$(PART),$(HANDOFF_SDC_DIR)/rev2/$(PART),$(PART_VIEW_LIBS))
	$(call handoff_level,$(ECO_TOP_DIR),$(ECO_TOP_DIR)/views,$(TOP),$(HANDOFF_DIR)/rev2/$(TOP),$(HANDOFF_SDC_DIR)/rev2/$(TOP),$(TOP_VIEW_LIBS))
	@$(MAKE) --no-print-directory scan-listings
	@for revision in rev1 rev2; do for level in $(PART) $(TOP); do \
		cp $(SCAN_LISTING_DIR)/$$revision/$$level.scan $(HANDOFF_DIR)/$$revision/$$level/ || exit 1; \
	done; done
	@python3 scripts/handoff_listing.py --handoff $(HANDOFF_DIR) --signoff $(HANDOFF_SIGNOFF) \
		--signoff-commit $(HANDOFF_SIGNOFF_COMMIT) --out $(HANDOFF_DIR)/views.rst

# Hand-off constraints, one file for each level, mode and corner
# The project's constraints count the port budgets from the mean clock arrival at the block's own registers, through
# sign-off's helper. Each file is written from them on the final layout with the parasitics that sign-off extracts,
# and holds literal values only. A port delay includes the reference register's clock arrival at the file's corner as
# a number, because timers count from a reference pin differently (the router's timer missed sign-off by up to 25 ps
# on such a file), and one number for all corners would move every hold check at FF by the spread of the insertion
# delay. HANDOFF_BUILD names another build folder to read the layouts from, such as a release's. They are read,
# never made here.
HANDOFF_BUILD ?= build
HANDOFF_SDC_DIR ?= build/handoff_sdc
HANDOFF_SDC_SCRIPTS := flow/handoff/write_sdc.tcl scripts/handoff_sdc.py flow/lib/kit.tcl
.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-check-edit

# Copy one level's parasitics and write its constraints: $(call handoff_sdc,BUILD_DIR,PARTITION_VIEWS,LEVEL,OUT_DIR)
define handoff_sdc
	@mkdir -p $(4)/logs
	@echo "handoff-sdc: parasitics of $(1)"
	@cp $(1)/extracted.spef $(4)/$(3).spef
	@for mode in func scan_shift; do for corner in SS TT FF; do \
		case=$(4)/logs/$(3).$$mode.$$corner; \
		SDC_LEVEL=$(3) SDC_MODE=$$mode SDC_CORNER=$$corner BUILD_DIR=$(1) PARTITION_VIEWS=$(2) SDC_SPEF=$(4)/$(3).spef \
			SDC_LIBERTY=$(LIBERTY_COPIES) SDC_RAW=$$case.raw SDC_REFERENCES=$$case.references \
			$(call handoff_timer,flow/handoff/write_sdc.tcl,$$case.log) || { tail -20 $$case.log; exit 1; }; \
		grep '^sdc: .* mean clock arrival' $$case.log; \
		python3 scripts/handoff_sdc.py write --raw $$case.raw --references $$case.references --level $(3) \
			--mode $$mode --corner $$corner --source constraints/$(3).$$mode.sdc \
			--out $(4)/$(3).$$mode.$$(echo $$corner | tr A-Z a-z).sdc || exit 1; \
	done; done
endef

# Rules of one level: $(call handoff_sdc_rules,BUILD_DIR,PARTITION_VIEWS,LEVEL,OUT_DIR)
define handoff_sdc_rules
$(4)/stamps/sdc.stamp: $(if $(filter build,$(HANDOFF_BUILD)),$(1)/extracted.spef) FORCE
	@$$(STAMP) $$@ $(1)/final.def $(1)/extracted.spef $(if $(2),$(2)/$(PART).lef $(2)/$(PART)_ss.lib \
		$(2)/$(PART)_tt.lib $(2)/$(PART)_ff.lib) $(wildcard constraints/$(3)*.sdc) $(HANDOFF_SDC_SCRIPTS) \
		--text '$$(HANDOFF_TIMER)'

$(4)/$(3).spef: $(4)/stamps/sdc.stamp $(LIBERTY_COPIES)/copied.stamp
	$$(call handoff_sdc,$(1),$(2),$(3),$(4))

$(foreach mode,func scan_shift,$(foreach corner,ss tt ff,$(4)/$(3).$(mode).$(corner).sdc)): $(4)/$(3).spef
	@test -s $$@ || { echo "handoff-sdc: $$@ was not written"; exit 1; }
endef

$(eval $(call handoff_sdc_rules,$(HANDOFF_BUILD)/$(PART),,$(PART),$(HANDOFF_SDC_DIR)/rev1/$(PART)))
$(eval $(call handoff_sdc_rules,$(HANDOFF_BUILD)/$(TOP),$(HANDOFF_BUILD)/$(PART)/views,$(TOP),$(HANDOFF_SDC_DIR)/rev1/$(TOP)))
$(eval $(call handoff_sdc_rules,$(HANDOFF_BUILD)/eco/$(PART),,$(PART),$(HANDOFF_SDC_DIR)/rev2/$(PART)))
$(eval $(call handoff_sdc_rules,$(HANDOFF_BUILD)/eco/$(TOP),$(HANDOFF_BUILD)/eco/$(PART)/views,$(TOP),$(HANDOFF_SDC_DIR)/rev2/$(TOP)))

handoff-sdc: $(foreach folder,rev1/$(PART) rev1/$(TOP) rev2/$(PART) rev2/$(TOP),$(foreach mode,func scan_shift,\
	$(foreach corner,ss tt ff,$(HANDOFF_SDC_DIR)/$(folder)/$(notdir $(folder)).$(mode).$(corner).sdc)))
	@echo "handoff-sdc: $(HANDOFF_SDC_DIR)"

# Time each level's hand-off alone against sign-off's timing check, at SS, TT and FF in both modes
# A session reads only the level's hand-off netlist, parasitics and SDC, the kit's Liberty and its children's views,
# and compares the worst setup and hold slack with the figures in the configuration's sign-off report, within 1 ps.
# The session runs in the router's timer with the settings that make it time a cell's arcs as sign-off's timer does
# (run record *Hand-off SDC check: the router's timer against sign-off's*). A case that misses passes on only where
# signoff/pending lists it.
# HANDOFF_CHECK_DIR names another hand-off folder.
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)
HANDOFF_CHECK_LOGS := $(CHECK_DIR)/handoff_sdc

# One case: $(call handoff_sdc_case,CONFIG,LEVEL,REVISION,MODE,CORNER,SDC,LOG), in a recipe
handoff_sdc_case = CHECK_CONFIG=$(1) CHECK_LEVEL=$(2) CHECK_MODE=$(4) CHECK_CORNER=$(5) CHECK_SDC=$(6) \
	CHECK_FOLDER=$(HANDOFF_CHECK_DIR)/$(3)/$(2) CHECK_PARTITION=$(HANDOFF_CHECK_DIR)/$(3)/$(PART) \
	CHECK_REPORT=$(SIGNOFF_OUT)/$(1)/report.json CHECK_TIMER_SETTINGS=$(CHECK_TIMER_SETTINGS) \
	$(call check_layout,scripts/handoff_sdc_check.tcl,$(7))

handoff-sdc-check:
	@mkdir -p $(HANDOFF_CHECK_LOGS)
	@status=0; \
	for config in $(PART) $(TOP) $(PART)_rev2 $(TOP)_rev2; do \
		level=$${config%_rev2}; revision=rev1; test $$level = $$config || revision=rev2; \
		for mode in func scan_shift; do for corner in SS TT FF; do \
			sdc=$(HANDOFF_CHECK_DIR)/$$revision/$$level/$$level.$$mode.$$(echo $$corner | tr A-Z a-z).sdc; \
			log=$(HANDOFF_CHECK_LOGS)/$$config.$$mode.$$corner.log; \
			result=pass; \
			$(call handoff_sdc_case,$$config,$$level,$$revision,$$mode,$$corner,$$sdc,$$log) || result=fail; \
			grep '^handoff-sdc:' $$log || { tail -5 $$log; result=fail; }; \
			python3 scripts/pending.py handoff-sdc-check/$$config/$$mode/$$corner $$result || status=1; \
		done; done; \
	done; \
	if [ $$status = 0 ]; then echo "handoff-sdc-check: PASS (misses only where listed in signoff/pending)"; \
	else echo "handoff-sdc-check: FAIL"; exit 1; fi

# Check a copy of the partition's func SS file with one output budget 50 ps longer, which the check must fail
HANDOFF_SDC_EDIT_PORT ?= fw_twiddle[53]
handoff-sdc-check-edit:
	@mkdir -p $(HANDOFF_CHECK_LOGS)
	@sdc=$(HANDOFF_CHECK_LOGS)/edited.func.ss.sdc; log=$(HANDOFF_CHECK_LOGS)/edited.log; \
	python3 scripts/handoff_sdc.py edit --sdc $(HANDOFF_CHECK_DIR)/rev1/$(PART)/$(PART).func.ss.sdc \
		--port '$(HANDOFF_SDC_EDIT_PORT)' --add 50 --out $$sdc || exit 1; \
	$(call handoff_sdc_case,$(PART),$(PART),rev1,func,SS,$$sdc,$$log); status=$$?; \
	grep '^handoff-sdc:' $$log || { tail -5 $$log; exit 1; }; \
	if [ $$status != 0 ] && grep -q '^handoff-sdc: .*: FAIL$$' $$log; then \
		echo "handoff-sdc-check-edit: PASS (the check failed on the edited budget)"; \
	else echo "handoff-sdc-check-edit: FAIL (the check passed an edited budget)"; exit 1; fi

# Time every endpoint under each hand-off SDC and under the project's constraints, in both modes at SS, TT and FF
# Both sessions read the level's hand-off netlist and SPEF in sign-off's timer, after the sign-off runs. Every
# endpoint's setup and hold slack must agree within 1 ps, an endpoint timed in only one session fails, and the
# hand-off session's worst slacks must be the configuration's sign-off run's within 1 ps.
ENDPOINT_LOGS := $(CHECK_DIR)/handoff_endpoints

# One session: $(call endpoint_session,LEVEL,REVISION,CORNER,SOURCE,OUT), SOURCE being ENDPOINT_SDC=FILE or
# ENDPOINT_MODE=MODE, in a recipe
endpoint_session = ENDPOINT_LEVEL=$(1) ENDPOINT_FOLDER=$(HANDOFF_CHECK_DIR)/$(2)/$(1) \
	ENDPOINT_PARTITION=$(HANDOFF_CHECK_DIR)/$(2)/$(PART) ENDPOINT_CORNER=$(3) ENDPOINT_LIBERTY=$(LIBERTY_COPIES) \
	$(4) ENDPOINT_OUT=$(5).tsv $(call handoff_timer,scripts/endpoint_slacks.tcl,$(5).log)

# One case: $(call endpoint_case,LEVEL,REVISION,MODE,CORNER,SDC,NAME[,REPORT]), in a recipe
# Each session lists the endpoints that its timer holds. An endpoint that one lists with a slack and the other does
# not list is then timed in a second session of the other. Given a sign-off report, the hand-off session's worst
# setup and hold slack must also be the run's within 1 ps.
endpoint_case = base=$(ENDPOINT_LOGS)/$(6); \
	( $(call endpoint_session,$(1),$(2),$(4),ENDPOINT_SDC=$(5),$$base.handoff) ) & \
	( $(call endpoint_session,$(1),$(2),$(4),ENDPOINT_MODE=$(3),$$base.project) ) & \
	wait; \
	for side in handoff project; do grep -q '^endpoints: ' $$base.$$side.log || { tail -5 $$base.$$side.log; \
		echo "handoff-sdc: $(6): the $$side session wrote no endpoints: FAIL"; false; }; done && \
	python3 scripts/handoff_sdc.py missing --handoff $$base.handoff.tsv --project $$base.project.tsv \
		--handoff-out $$base.handoff.pins --project-out $$base.project.pins > /dev/null && \
	: > $$base.handoff.extra.tsv && : > $$base.project.extra.tsv && \
	if [ -s $$base.handoff.pins ]; then ENDPOINT_PINS=$$base.handoff.pins \
		$(call endpoint_session,$(1),$(2),$(4),ENDPOINT_SDC=$(5),$$base.handoff.extra); fi && \
	if [ -s $$base.project.pins ]; then ENDPOINT_PINS=$$base.project.pins \
		$(call endpoint_session,$(1),$(2),$(4),ENDPOINT_MODE=$(3),$$base.project.extra); fi && \
	python3 scripts/handoff_sdc.py endpoints --case $(6) --handoff $$base.handoff.tsv --project $$base.project.tsv \
		--handoff-extra $$base.handoff.extra.tsv --project-extra $$base.project.extra.tsv \
		$(if $(7),--report $(7) --mode $(3) --corner $(4))

.PHONY: handoff-sdc-endpoints handoff-sdc-endpoints-edit
handoff-sdc-endpoints: $(LIBERTY_COPIES)/copied.stamp
	@mkdir -p $(ENDPOINT_LOGS)
	@status=0; \
	for revision in rev1 rev2; do for level in $(PART) $(TOP); do \
		for mode in func scan_shift; do for corner in SS TT FF; do \
			sdc=$(HANDOFF_CHECK_DIR)/$$revision/$$level/$$level.$$mode.$$(echo $$corner | tr A-Z a-z).sdc; \
			config=$$level; test $$revision = rev1 || config=$${level}_rev2; \
			$(call endpoint_case,$$level,$$revision,$$mode,$$corner,$$sdc,$$level.$$revision.$$mode.$$corner,$(SIGNOFF_OUT)/$$config/report.json) \
				|| status=1; \
		done; done; \
	done; done; \
	if [ $$status = 0 ]; then echo "handoff-sdc-endpoints: PASS"; else echo "handoff-sdc-endpoints: FAIL"; exit 1; fi

# Check a copy of the partition's func SS file with the output budget of bin_valid 50 ps longer
# The worst-slack check passed this edit in release 1.2, because bin_valid sets no worst path. This one must fail.
HANDOFF_ENDPOINT_EDIT_PORT ?= bin_valid
handoff-sdc-endpoints-edit: $(LIBERTY_COPIES)/copied.stamp
	@mkdir -p $(ENDPOINT_LOGS)
	@sdc=$(ENDPOINT_LOGS)/edited.func.ss.sdc; \
	python3 scripts/handoff_sdc.py edit --sdc $(HANDOFF_CHECK_DIR)/rev1/$(PART)/$(PART).func.ss.sdc \
		--port '$(HANDOFF_ENDPOINT_EDIT_PORT)' --add 50 --out $$sdc || exit 1; \
	$(call endpoint_case,$(PART),rev1,func,SS,$$sdc,edited) > $(ENDPOINT_LOGS)/edited.log; status=$$?; \
	cat $(ENDPOINT_LOGS)/edited.log; \
	if [ $$status != 0 ] && grep -q '^handoff-sdc: edited: .*: FAIL$$' $(ENDPOINT_LOGS)/edited.log; then \
		echo "handoff-sdc-endpoints-edit: PASS (the check failed on the edited budget)"; \
	else echo "handoff-sdc-endpoints-edit: FAIL (the check passed an edited budget)"; exit 1; fi

# Time each hand-off timing view against its level's hand-off netlist, port by port
# For each level, revision, mode and corner, one session times the view alone in a one-cell netlist under the hand-off
# SDC, read as the integration notes say, and another the hand-off netlist and SPEF under the same SDC. Each port's
# worst setup and hold slack and each port-to-port path must agree within 2 ps, and a port that only one session
# times fails. The partition's one view a corner is checked in both modes.
MODEL_LOGS := $(CHECK_DIR)/model

# $(call model_view,LEVEL,REVISION,MODE,CORNER), the view file of a case
model_view = $(HANDOFF_CHECK_DIR)/$(2)/$(1)/$(if $(filter $(TOP),$(1)),$(1)_$(3)_$(4),$(1)_$(4)).lib

# One case: $(call model_case,LEVEL,REVISION,MODE,CORNER,VIEW,NAME), in a recipe, CORNER in lower case
model_case = base=$(MODEL_LOGS)/$(6); corner=$$(echo $(4) | tr a-z A-Z); \
	python3 scripts/model_check.py wrapper --view $(5) --level $(1) --out $$base.model.v > $$base.wrapper.log \
		|| { cat $$base.wrapper.log; false; } && \
	for side in view netlist; do \
		MODEL_LEVEL=$(1) MODEL_SIDE=$$side MODEL_CORNER=$$corner MODEL_SDC=$(HANDOFF_CHECK_DIR)/$(2)/$(1)/$(1).$(3).$(4).sdc \
		MODEL_FOLDER=$(HANDOFF_CHECK_DIR)/$(2)/$(1) MODEL_PARTITION=$(HANDOFF_CHECK_DIR)/$(2)/$(PART) \
		MODEL_LIBERTY=$(LIBERTY_COPIES) MODEL_VIEW=$(5) MODEL_WRAPPER=$$base.model.v MODEL_OUT=$$base.$$side.tsv \
			$(call check_layout,scripts/model_check.tcl,$$base.$$side.log) \
			|| { tail -5 $$base.$$side.log; echo "model: $(6): the $$side session failed: FAIL"; exit 1; }; \
	done && \
	python3 scripts/model_check.py compare --case $(6) --view $$base.view.tsv --netlist $$base.netlist.tsv

.PHONY: model-check model-check-edit
model-check: $(LIBERTY_COPIES)/copied.stamp
	@mkdir -p $(MODEL_LOGS)
	@status=0; \
	for revision in rev1 rev2; do \
		$(foreach level,$(PART) $(TOP),$(foreach mode,func scan_shift,$(foreach corner,ss tt ff,\
			( $(call model_case,$(level),$$revision,$(mode),$(corner),$(call model_view,$(level),$$revision,$(mode),$(corner)),$(level).$$revision.$(mode).$(corner)) ) || status=1;))) \
	done; \
	if [ $$status = 0 ]; then echo "model-check: PASS"; else echo "model-check: FAIL"; exit 1; fi

# Check a copy of the partition's SS view with one clock-to-output arc of one port 5 ps longer
MODEL_EDIT_PIN ?= bin_valid
model-check-edit: $(LIBERTY_COPIES)/copied.stamp
	@mkdir -p $(MODEL_LOGS)
	@view=$(MODEL_LOGS)/edited_ss.lib; \
	python3 scripts/liberty_arcs.py shift --view $(call model_view,$(PART),rev1,func,ss) --pin '$(MODEL_EDIT_PIN)' \
		--arc rising_edge --add 5 --out $$view || exit 1; \
	( $(call model_case,$(PART),rev1,func,ss,$$view,edited) ) > $(MODEL_LOGS)/edited.log; status=$$?; \
	cat $(MODEL_LOGS)/edited.log; \
	if [ $$status != 0 ] && grep -q '^model: edited: .*: FAIL$$' $(MODEL_LOGS)/edited.log; then \
		echo "model-check-edit: PASS (the check failed on the edited view)"; \
	else echo "model-check-edit: FAIL (the check passed an edited view)"; exit 1; fi

# Rebuild every level to GDS, the ECO included, and run the sign-off command and the own checks
# The command runs once a level, one at a time, the partition before the top, and records each run's figures in
# runs/signoff.csv, which a release commits. The hand-off is then written, each of its SDC files is timed against the
# runs and, endpoint by endpoint, against the project's constraints, and each timing view against its netlist. Every
# run goes on past a failure, and the target fails at the end if any did.
signoff: partition-final partition-views top-final top-views eco-partition eco-top eco-top-views
	@status=0; \
	for config in $(PART) $(TOP) $(PART)_rev2 $(TOP)_rev2; do \
		signoff run signoff/$$config.toml -j $(THREADS) --record --out $(SIGNOFF_OUT)/$$config || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-equiv eco-top-same own-checks own-checks-rev2 targets-ir top-ir-rev2 || status=1; \
	{ $(MAKE) --no-print-directory -j2 handoff-sdc && $(MAKE) --no-print-directory handoff handoff-sdc-check \
		handoff-sdc-endpoints handoff-sdc-endpoints-edit model-check model-check-edit; } || status=1; \
	if [ $$status = 0 ]; then echo "signoff: every run passed"; else echo "signoff: some runs failed, see above"; exit 1; fi

# Small copies of the layout pictures for the documents
# Each copy carries a comment that names this target as its generator.
.PHONY: doc-images
doc-images: $(PART_DIR)/$(PART).png $(PART_DIR)/$(PART)_routed.png $(TOP_DIR)/$(TOP).png $(TOP_DIR)/$(TOP)_routed.png
	@for picture in $(PART_DIR)/$(PART).png:$(PART)_placed $(PART_DIR)/$(PART)_routed.png:$(PART)_routed \
		$(TOP_DIR)/$(TOP).png:$(TOP)_placed $(TOP_DIR)/$(TOP)_routed.png:$(TOP)_routed; do \
		convert $${picture%%:*} -resize '1200x1200>' -colors 128 \
			-set comment "Generated by make doc-images from $${picture%%:*}" doc/images/$${picture##*:}.png || exit 1; \
		echo "image: doc/images/$${picture##*:}.png"; \
	done
