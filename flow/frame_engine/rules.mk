FE := frame_engine
FE_BUILD := $(BUILD)/$(FE)
FE_RTL_DIR ?= rtl
FE_RTL = $(shell $(PYTHON) flow/common/rtl_files.py $(FE) $(FE_RTL_DIR))
FE_SDC := constraints/$(FE).sdc
FE_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist
FE_MACRO_LEFS := $(foreach macro,$(FE_MACROS),$(SRAM)/lef/$(macro).lef)
FE_LIBS_SLOW := $(CELL_LIB_SLOW) $(foreach macro,$(FE_MACROS),$(SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
FE_STAMPS := $(FE_BUILD)/stamps
FE_COMMON := flow/common/stage.tcl flow/common/tracks.tcl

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
		--setting="$(FE_LIBS_SLOW) $(FE_MACRO_LEFS) $(DONT_USE) $(CLOCK_GATE_CELLS)"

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
	@$(PYTHON) flow/common/stamp.py $@ $< $(FE_SDC) flow/frame_engine/global_place.tcl $(FE_COMMON)

$(FE_BUILD)/global_place/$(FE).odb: $(FE_STAMPS)/global_place.sha
	$(call fe_stage,global_place,flow/frame_engine/global_place.tcl)

fe-global-place: $(FE_BUILD)/global_place/$(FE).odb
