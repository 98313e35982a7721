FE := frame_engine
FE_BUILD := $(BUILD)/$(FE)
FE_RTL_DIR ?= rtl
FE_RTL = $(shell $(PYTHON) flow/common/rtl_files.py $(FE) $(FE_RTL_DIR))
FE_SDC := constraints/$(FE).sdc
FE_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist
FE_MACRO_LEFS := $(foreach macro,$(FE_MACROS),$(MACRO_LEF_DIR)/$(macro).lef)
FE_LIBS_SLOW := $(CELL_LIB_SLOW) $(foreach macro,$(FE_MACROS),$(MACRO_LIB_DIR)/$(macro)_slow_1p08V_125C.lib)
FE_STAMPS := $(FE_BUILD)/stamps
FE_COMMON := flow/common/stage.tcl flow/common/tracks.tcl
# a grade's core period reaches the constraints of every stage and of synthesis
ifdef CORE_PERIOD
export CORE_PERIOD
endif
FE_PERIOD_SETTING = $(if $(CORE_PERIOD),--setting=CORE_PERIOD=$(CORE_PERIOD))

# environment of every layout stage
FE_ENV = DESIGN=$(FE) DESIGN_BUILD=$(FE_BUILD) SDC=$(FE_SDC) RC_FILE=$(RC_FILE) \
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(FE_MACRO_LEFS)" LIBS="$(FE_LIBS_SLOW)"

# a stage runs when the stamp of its inputs changes: $(call fe_stage,STAGE,SCRIPT,EXTRA ENVIRONMENT)
fe_stage = mkdir -p $(FE_BUILD)/$(1) && \
	$(FE_ENV) STAGE=$(1) $(3) $(call layout,$(2),$(FE_BUILD)/$(1)/$(1).log) || \
	{ tail -20 $(FE_BUILD)/$(1)/$(1).log; exit 1; }

.PHONY: FORCE fe-synth fe-floorplan fe-scan fe-grid fe-global-place fe-stitch fe-place fe-equivalence \
	fe-abstract fe-check-floorplan ci-frame_engine
FORCE:

# synthesis
$(FE_STAMPS)/synth.sha: FORCE
	@test -n "$(FE_RTL)" || { echo "no $(FE) in $(FE_RTL_DIR)"; exit 1; }
	@$(PYTHON) flow/common/stamp.py $@ $(FE_RTL) $(FE_SDC) tools/synth.tcl \
		--setting="$(FE_LIBS_SLOW) $(FE_MACRO_LEFS) $(DONT_USE) $(CLOCK_GATE_CELLS)" $(FE_PERIOD_SETTING)

$(FE_BUILD)/synth/$(FE).v: $(FE_STAMPS)/synth.sha
	$(call synthesize,$(FE),$(FE_RTL),$(FE_SDC),$(FE_LIBS_SLOW),$(FE_MACRO_LEFS),$(FE_BUILD)/synth) || \
		{ tail -20 $(FE_BUILD)/synth/synth.log; exit 1; }

fe-synth: $(FE_BUILD)/synth/$(FE).v

# floorplan: strips, keep-outs and pins
$(FE_STAMPS)/floorplan.sha: $(FE_BUILD)/synth/$(FE).v FORCE
	@$(PYTHON) flow/common/stamp.py $@ $< $(FE_SDC) flow/frame_engine/floorplan.tcl $(FE_COMMON)

$(FE_BUILD)/floorplan/$(FE).odb: $(FE_STAMPS)/floorplan.sha
	$(call fe_stage,floorplan,flow/frame_engine/floorplan.tcl,NETLIST=$(FE_BUILD)/synth/$(FE).v)

fe-floorplan: $(FE_BUILD)/floorplan/$(FE).odb

# scan flops, before the grid
$(FE_STAMPS)/scan.sha: $(FE_BUILD)/floorplan/$(FE).odb FORCE
	@$(PYTHON) flow/common/stamp.py $@ $< $(FE_SDC) flow/common/scan_swap.tcl $(FE_COMMON)

$(FE_BUILD)/scan/$(FE).odb: $(FE_STAMPS)/scan.sha
	$(call fe_stage,scan,flow/common/scan_swap.tcl)

fe-scan: $(FE_BUILD)/scan/$(FE).odb

# power grid
$(FE_STAMPS)/grid.sha: $(FE_BUILD)/scan/$(FE).odb FORCE
	@$(PYTHON) flow/common/stamp.py $@ $< $(FE_SDC) flow/frame_engine/grid.tcl $(FE_COMMON)

$(FE_BUILD)/grid/$(FE).odb: $(FE_STAMPS)/grid.sha
	$(call fe_stage,grid,flow/frame_engine/grid.tcl)

fe-grid: $(FE_BUILD)/grid/$(FE).odb

# global placement
$(FE_STAMPS)/global_place.sha: $(FE_BUILD)/grid/$(FE).odb FORCE
	@$(PYTHON) flow/common/stamp.py $@ $< $(FE_SDC) flow/frame_engine/global_place.tcl flow/frame_engine/capture_place.tcl \
		$(FE_COMMON) $(if $(FE_GLOBAL_PLACE_ENV),--setting="$(FE_GLOBAL_PLACE_ENV)")

$(FE_BUILD)/global_place/$(FE).odb: $(FE_STAMPS)/global_place.sha
	$(call fe_stage,global_place,flow/frame_engine/global_place.tcl,$(FE_GLOBAL_PLACE_ENV))

fe-global-place: $(FE_BUILD)/global_place/$(FE).odb

# scan chains by location
$(FE_STAMPS)/stitch.sha: $(FE_BUILD)/global_place/$(FE).odb FORCE
	@$(PYTHON) flow/common/stamp.py $@ $< $(FE_SDC) flow/common/scan_stitch.tcl $(FE_COMMON)

$(FE_BUILD)/stitch/$(FE).odb: $(FE_STAMPS)/stitch.sha
	$(call fe_stage,stitch,flow/common/scan_stitch.tcl)

fe-stitch: $(FE_BUILD)/stitch/$(FE).odb

# repair, legal placement and timing before the tree
$(FE_STAMPS)/place.sha: $(FE_BUILD)/stitch/$(FE).odb FORCE
	@$(PYTHON) flow/common/stamp.py $@ $< $(FE_SDC) flow/frame_engine/place.tcl $(FE_COMMON)

$(FE_BUILD)/place/$(FE).odb: $(FE_STAMPS)/place.sha
	$(call fe_stage,place,flow/frame_engine/place.tcl)

fe-place: $(FE_BUILD)/place/$(FE).odb

# checks of the placed partition: constraints, macros, supplies
$(FE_BUILD)/check/reports/checks.rpt: $(FE_BUILD)/place/$(FE).odb flow/common/checks.tcl
	$(call fe_stage,check,flow/common/checks.tcl,CHECKED_STAGE=place)
	@! grep -h "WARNING STA-[0-9]*\] .* not found" $(FE_BUILD)/*/*.log || \
		{ echo "a constraint matches nothing"; exit 1; }

# equivalence of the placed netlist with the RTL, in functional mode
$(FE_BUILD)/equivalence/report.json: $(FE_BUILD)/place/$(FE).odb tools/equivalence.yaml.in
	$(call equivalence,$(FE),$(FE_RTL),$(FE_LIBS_SLOW),$(FE_BUILD)/place/$(FE).v,$(FE_BUILD)/equivalence,$(FE_BUILD)/synth/stages,core_clk) || \
		{ tail -5 $(CURDIR)/$(FE_BUILD)/equivalence/*.log; exit 1; }

fe-equivalence: $(FE_BUILD)/equivalence/report.json

# views for the top, from the routed partition: the abstract, and a timing model of each corner on the
# extracted wires, each in a session of its own
FE_VIEW_ENV = VIEW_STAGE=$(1) VIEW=$(2) VIEW_SDC=1 VIEW_PROPAGATED=1 VIEW_SPEF=$(FE_BUILD)/final/$(FE).spef
FE_LIBS_TYPICAL := $(CELL_LIB_TYPICAL) $(foreach macro,$(FE_MACROS),$(MACRO_LIB_DIR)/$(macro)_typ_1p20V_25C.lib)
FE_LIBS_FAST := $(CELL_LIB_FAST) $(foreach macro,$(FE_MACROS),$(MACRO_LIB_DIR)/$(macro)_fast_1p32V_m55C.lib)

$(FE_BUILD)/views/$(FE).lef: $(FE_BUILD)/final/$(FE).odb flow/common/views.tcl
	$(call fe_stage,views_lef,flow/common/views.tcl,$(call FE_VIEW_ENV,final,lef))

$(FE_BUILD)/views/$(FE)_slow.lib: $(FE_BUILD)/final/$(FE).odb flow/common/views.tcl
	$(call fe_stage,views_slow,flow/common/views.tcl,$(call FE_VIEW_ENV,final,slow))

$(FE_BUILD)/views/$(FE)_typical.lib: $(FE_BUILD)/final/$(FE).odb flow/common/views.tcl
	$(call fe_stage,views_typical,flow/common/views.tcl,$(call FE_VIEW_ENV,final,typical) LIBS="$(FE_LIBS_TYPICAL)")

$(FE_BUILD)/views/$(FE)_fast.lib: $(FE_BUILD)/final/$(FE).odb flow/common/views.tcl
	$(call fe_stage,views_fast,flow/common/views.tcl,$(call FE_VIEW_ENV,final,fast) LIBS="$(FE_LIBS_FAST)")

fe-abstract: $(FE_BUILD)/views/$(FE).lef
fe-views: $(FE_BUILD)/views/$(FE).lef $(foreach corner,slow typical fast,$(FE_BUILD)/views/$(FE)_$(corner).lib)

# floorplan and scan targets of the placed partition
fe-check-floorplan: $(FE_BUILD)/place/$(FE).odb
	$(PYTHON) scripts/check_floorplan.py flow/frame_engine/floorplan_checks.toml

# CI: the flow through placement, its checks, the equivalence proof and the floorplan targets
ci-frame_engine: $(FE_BUILD)/check/reports/checks.rpt
	$(MAKE) --no-print-directory fe-equivalence
	$(MAKE) --no-print-directory fe-check-floorplan

# stages behind the tree are timed in both modes at the slow and the fast corner
FE_SCENE_ENV = LIBS_FAST="$(FE_LIBS_FAST)" RCX_RULES=$(FE_RCX_RULES)
FE_HOOK_FILES = $(wildcard tools/hooks/*.tcl)
FE_RCX_RULES := $(PLATFORM)/rcx_patterns.rules

.PHONY: fe-cts fe-repair fe-global-route fe-antenna fe-route fe-fill fe-final fe-gds fe-signoff signoff-frame_engine

# clock tree
$(FE_STAMPS)/cts.sha: $(FE_BUILD)/place/$(FE).odb FORCE
	@$(PYTHON) flow/common/stamp.py $@ $< $(FE_SDC) flow/frame_engine/cts.tcl $(FE_COMMON) $(FE_HOOK_FILES)

$(FE_BUILD)/cts/$(FE).odb: $(FE_STAMPS)/cts.sha
	$(call fe_stage,cts,flow/frame_engine/cts.tcl,$(FE_SCENE_ENV))

fe-cts: $(FE_BUILD)/cts/$(FE).odb

# limits, setup and hold behind the tree
$(FE_STAMPS)/repair.sha: $(FE_BUILD)/cts/$(FE).odb FORCE
	@$(PYTHON) flow/common/stamp.py $@ $< $(FE_SDC) flow/frame_engine/repair.tcl $(FE_COMMON) $(FE_HOOK_FILES)

$(FE_BUILD)/repair/$(FE).odb: $(FE_STAMPS)/repair.sha
	$(call fe_stage,repair,flow/frame_engine/repair.tcl,$(FE_SCENE_ENV))

fe-repair: $(FE_BUILD)/repair/$(FE).odb

# global route, with diodes at the inputs
$(FE_STAMPS)/global_route.sha: $(FE_BUILD)/repair/$(FE).odb FORCE
	@$(PYTHON) flow/common/stamp.py $@ $< $(FE_SDC) flow/frame_engine/global_route.tcl $(FE_COMMON) $(FE_HOOK_FILES)

$(FE_BUILD)/global_route/$(FE).odb: $(FE_STAMPS)/global_route.sha
	$(call fe_stage,global_route,flow/frame_engine/global_route.tcl,$(FE_SCENE_ENV))

fe-global-route: $(FE_BUILD)/global_route/$(FE).odb

# antenna repair on the global routes
$(FE_STAMPS)/antenna.sha: $(FE_BUILD)/global_route/$(FE).odb FORCE
	@$(PYTHON) flow/common/stamp.py $@ $< $(FE_SDC) flow/frame_engine/antenna.tcl $(FE_COMMON) $(FE_HOOK_FILES)

$(FE_BUILD)/antenna/$(FE).odb: $(FE_STAMPS)/antenna.sha
	$(call fe_stage,antenna,flow/frame_engine/antenna.tcl,$(FE_SCENE_ENV))

fe-antenna: $(FE_BUILD)/antenna/$(FE).odb

# detailed route
$(FE_STAMPS)/detail_route.sha: $(FE_BUILD)/antenna/$(FE).odb FORCE
	@$(PYTHON) flow/common/stamp.py $@ $< $(FE_SDC) flow/frame_engine/detail_route.tcl $(FE_COMMON) $(FE_HOOK_FILES)

$(FE_BUILD)/detail_route/$(FE).odb: $(FE_STAMPS)/detail_route.sha
	$(call fe_stage,detail_route,flow/frame_engine/detail_route.tcl,$(FE_SCENE_ENV))

fe-route: $(FE_BUILD)/detail_route/$(FE).odb

# fill cells
$(FE_STAMPS)/fill.sha: $(FE_BUILD)/detail_route/$(FE).odb FORCE
	@$(PYTHON) flow/common/stamp.py $@ $< $(FE_SDC) flow/frame_engine/fill.tcl $(FE_COMMON) $(FE_HOOK_FILES)

$(FE_BUILD)/fill/$(FE).odb: $(FE_STAMPS)/fill.sha
	$(call fe_stage,fill,flow/frame_engine/fill.tcl,$(FE_SCENE_ENV))

fe-fill: $(FE_BUILD)/fill/$(FE).odb

# the routed partition as sign-off reads it, with its extracted timing
$(FE_STAMPS)/final.sha: $(FE_BUILD)/fill/$(FE).odb FORCE
	@$(PYTHON) flow/common/stamp.py $@ $< $(FE_SDC) flow/frame_engine/final.tcl $(FE_COMMON) $(FE_HOOK_FILES)

$(FE_BUILD)/final/$(FE).odb: $(FE_STAMPS)/final.sha
	$(call fe_stage,final,flow/frame_engine/final.tcl,$(FE_SCENE_ENV))

# the DEF, netlist and SPEF come with the database
$(FE_BUILD)/final/$(FE).def $(FE_BUILD)/final/$(FE).spef: $(FE_BUILD)/final/$(FE).odb

fe-final: $(FE_BUILD)/final/$(FE).gds

# GDS: the routed DEF with the kit's cell layouts and the SRAM's
FE_GDS_FILES := $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(FE_MACROS),$(PLATFORM)/gds/$(macro).gds)

$(FE_BUILD)/final/$(FE).gds: $(FE_BUILD)/final/$(FE).odb flow/common/gds_merge.py
	$(PYTHON) flow/common/gds_merge.py --def $(FE_BUILD)/final/$(FE).def --top $(FE) --technology $(PLATFORM)/sg13g2.lyt \
		--map $(PLATFORM)/sg13g2.map $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(FE_MACRO_LEFS)) \
		$(addprefix --gds ,$(FE_GDS_FILES)) --out $@ > $(FE_BUILD)/final/gds.log 2>&1 || \
		{ tail -5 $(FE_BUILD)/final/gds.log; exit 1; }

# sign-off of the partition; each run empties its folder first
FE_SIGNOFF_OUT ?= $(BUILD)/signoff/$(FE)
FE_SIGNOFF_CONFIG ?= signoff/$(FE).toml
SIGNOFF_JOBS ?= 6

fe-signoff: $(FE_BUILD)/final/$(FE).gds
	signoff run $(FE_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(FE_SIGNOFF_OUT)

# from a clean checkout: synthesis to GDS, the views for the top, then sign-off
signoff-frame_engine: $(FE_BUILD)/final/$(FE).gds fe-views
	$(MAKE) --no-print-directory fe-signoff

# picture of the routed partition; doc/frame_engine_routed.png is a copy of it
$(FE_BUILD)/final/$(FE).png: $(FE_BUILD)/final/$(FE).gds flow/frame_engine/image.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/frame_engine/image.py -rd gds=$< -rd layers=$(PLATFORM)/sg13g2.lyp \
		-rd png=$@ -rd width=1000 > $(FE_BUILD)/final/image.log 2>&1

.PHONY: fe-image
fe-image: $(FE_BUILD)/final/$(FE).png
