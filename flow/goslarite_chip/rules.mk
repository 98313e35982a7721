CHIP := goslarite_chip
CHIP_BUILD := $(BUILD)/$(CHIP)
CHIP_FLOW := flow/$(CHIP)
CHIP_RTL_DIR ?= rtl
CHIP_RTL = $(shell $(PYTHON) $(CHIP_FLOW)/top_files.py $(CHIP) $(CHIP_RTL_DIR) frame_engine)
CHIP_SDC := constraints/$(CHIP).sdc
CHIP_STAMPS := $(CHIP_BUILD)/stamps
CHIP_COMMON := flow/common/stage.tcl flow/common/tracks.tcl

# partition views: a copy of its own abstract, taken whenever the partition has written one, so that
# the top keeps the last one while the partition rebuilds; before the first, a stand-in at the planned
# outline. The timing views are the partition's own once it has written them from its routed layout,
# with the insertion delay of its tree on the clock pin, and the stand-in's (registered pins, estimated
# delays) before that
CHIP_PARTITION_VIEWS := $(PARTITION_BUILD)/views
CHIP_PARTITION_COPY := $(CHIP_BUILD)/partition/frame_engine.lef
CHIP_PARTITION_LEF := $(if $(wildcard $(CHIP_PARTITION_VIEWS)/frame_engine.lef $(CHIP_PARTITION_COPY)),$(CHIP_PARTITION_COPY),$(CHIP_BUILD)/stub/frame_engine.lef)
CHIP_PARTITION_TIMING ?= $(if $(wildcard $(CHIP_PARTITION_VIEWS)/frame_engine_slow.lib),own,stub)
ifeq ($(CHIP_PARTITION_TIMING),own)
CHIP_PARTITION_LIB := $(CHIP_PARTITION_VIEWS)/frame_engine_slow.lib
else
CHIP_PARTITION_LIB := $(CHIP_BUILD)/stub/frame_engine_slow_1p08V_125C.lib
endif
# the stand-in has a slow view only, which then serves the fast corner too
CHIP_PARTITION_LIB_FAST := $(if $(filter own,$(CHIP_PARTITION_TIMING)),$(CHIP_PARTITION_VIEWS)/frame_engine_fast.lib,$(CHIP_PARTITION_LIB))
CHIP_PARTITION_DEP := $(filter $(CHIP_BUILD)/%,$(CHIP_PARTITION_LEF) $(CHIP_PARTITION_LIB))

CHIP_TAG_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
# another outline may bring cells of its own, such as release 2.0's bond pad, with their LEF and GDS
CHIP_EXTRA_MACRO_LEFS ?=
CHIP_EXTRA_GDS ?=
CHIP_MACRO_LEFS := $(strip $(MACRO_LEF_DIR)/sg13g2_io.lef $(MACRO_LEF_DIR)/bondpad_70x70.lef \
	$(MACRO_LEF_DIR)/$(CHIP_TAG_SRAM).lef $(CHIP_PARTITION_LEF) $(CHIP_EXTRA_MACRO_LEFS))
CHIP_LIBS_SLOW := $(CELL_LIB_SLOW) $(MACRO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(MACRO_LIB_DIR)/$(CHIP_TAG_SRAM)_slow_1p08V_125C.lib $(CHIP_PARTITION_LIB)
CHIP_LIBS_FAST := $(CELL_LIB_FAST) $(MACRO_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(MACRO_LIB_DIR)/$(CHIP_TAG_SRAM)_fast_1p32V_m55C.lib $(CHIP_PARTITION_LIB_FAST)

# environment of every layout stage
CHIP_ENV = DESIGN=$(CHIP) DESIGN_BUILD=$(CHIP_BUILD) SDC=$(CHIP_SDC) RC_FILE=$(RC_FILE) MODE=flow \
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(CHIP_MACRO_LEFS)" LIBS="$(CHIP_LIBS_SLOW)"

# $(call chip_stage,STAGE,SCRIPT,EXTRA ENVIRONMENT)
chip_stage = mkdir -p $(CHIP_BUILD)/$(1) && \
	$(CHIP_ENV) STAGE=$(1) $(3) $(call layout,$(2),$(CHIP_BUILD)/$(1)/$(1).log) || \
	{ tail -20 $(CHIP_BUILD)/$(1)/$(1).log; exit 1; }

.PHONY: chip-stub chip-synth chip-floorplan chip-scan chip-grid chip-global-place chip-stitch chip-place chip-cts chip-global-route chip-antenna chip-route chip-fill chip-final chip-signoff chip-routed-image chip-image \
	chip-early chip-check-floorplan ci-goslarite_chip

# stand-in views of the partition
$(CHIP_STAMPS)/stub.sha: FORCE
	@$(PYTHON) flow/common/stamp.py $@ $(CHIP_FLOW)/partition_stub.py $(CHIP_RTL_DIR)/frame_engine.sv

$(CHIP_BUILD)/stub/frame_engine.lef: $(CHIP_STAMPS)/stub.sha
	$(PYTHON) $(CHIP_FLOW)/partition_stub.py $(CHIP_RTL_DIR)/frame_engine.sv $(CHIP_BUILD)/stub

$(CHIP_BUILD)/stub/frame_engine_slow_1p08V_125C.lib: $(CHIP_BUILD)/stub/frame_engine.lef

chip-stub: $(CHIP_BUILD)/stub/frame_engine.lef

# the partition's abstract as the top last took it; the copy's date moves only when its content does
$(CHIP_PARTITION_COPY): FORCE
	@mkdir -p $(dir $@)
	@if [ -f $(CHIP_PARTITION_VIEWS)/frame_engine.lef ] && ! cmp -s $(CHIP_PARTITION_VIEWS)/frame_engine.lef $@; then \
		cp $(CHIP_PARTITION_VIEWS)/frame_engine.lef $@; echo "partition abstract taken"; fi
	@test -f $@

# synthesis, the partition a black box by its views
$(CHIP_STAMPS)/synth.sha: $(CHIP_PARTITION_DEP) FORCE
	@test -n "$(CHIP_RTL)" || { echo "no $(CHIP) in $(CHIP_RTL_DIR)"; exit 1; }
	@$(PYTHON) flow/common/stamp.py $@ $(CHIP_RTL) $(CHIP_SDC) tools/synth.tcl $(CHIP_PARTITION_LIB) $(CHIP_PARTITION_LEF) \
		--setting="$(CHIP_LIBS_SLOW) $(CHIP_MACRO_LEFS) $(DONT_USE) $(CLOCK_GATE_CELLS)"

$(CHIP_BUILD)/synth/$(CHIP).v: $(CHIP_STAMPS)/synth.sha
	$(call synthesize,$(CHIP),$(CHIP_RTL),$(CHIP_SDC),$(CHIP_LIBS_SLOW),$(CHIP_MACRO_LEFS),$(CHIP_BUILD)/synth) || \
		{ tail -20 $(CHIP_BUILD)/synth/synth.log; exit 1; }

chip-synth: $(CHIP_BUILD)/synth/$(CHIP).v

# floorplan: pad ring, L-shaped core, macros and groups; another outline of the same top (release 2.0's)
# gives its own outline script and the files that it reads
CHIP_FLOORPLAN_PY ?= $(CHIP_FLOW)/floorplan.py
CHIP_FLOORPLAN_INPUTS ?=
CHIP_FLOORPLAN_ENV ?=

$(CHIP_STAMPS)/floorplan.sha: $(CHIP_BUILD)/synth/$(CHIP).v FORCE
	@$(PYTHON) flow/common/stamp.py $@ $< $(CHIP_SDC) $(CHIP_FLOORPLAN_PY) $(CHIP_FLOW)/floorplan.tcl \
		$(CHIP_PARTITION_LEF) $(CHIP_COMMON) $(CHIP_FLOORPLAN_INPUTS) $(if $(CHIP_FLOORPLAN_ENV),--setting="$(CHIP_FLOORPLAN_ENV)")

$(CHIP_BUILD)/floorplan/$(CHIP).odb: $(CHIP_STAMPS)/floorplan.sha
	$(CHIP_FLOORPLAN_ENV) $(PYTHON) $(CHIP_FLOORPLAN_PY) $(CHIP_BUILD)/floorplan $(CHIP_PARTITION_LEF)
	$(call chip_stage,floorplan,$(CHIP_FLOW)/floorplan.tcl,NETLIST=$(CHIP_BUILD)/synth/$(CHIP).v)

chip-floorplan: $(CHIP_BUILD)/floorplan/$(CHIP).odb

# scan flops, before the grid
$(CHIP_STAMPS)/scan.sha: $(CHIP_BUILD)/floorplan/$(CHIP).odb FORCE
	@$(PYTHON) flow/common/stamp.py $@ $< flow/common/scan_swap.tcl $(CHIP_COMMON)

$(CHIP_BUILD)/scan/$(CHIP).odb: $(CHIP_STAMPS)/scan.sha
	$(call chip_stage,scan,flow/common/scan_swap.tcl)

chip-scan: $(CHIP_BUILD)/scan/$(CHIP).odb

# power grid
$(CHIP_STAMPS)/grid.sha: $(CHIP_BUILD)/scan/$(CHIP).odb FORCE
	@$(PYTHON) flow/common/stamp.py $@ $< $(CHIP_FLOW)/grid.tcl $(CHIP_COMMON)

$(CHIP_BUILD)/grid/$(CHIP).odb: $(CHIP_STAMPS)/grid.sha
	$(call chip_stage,grid,$(CHIP_FLOW)/grid.tcl)

chip-grid: $(CHIP_BUILD)/grid/$(CHIP).odb

# global placement, then spare gates in the match group
$(CHIP_STAMPS)/global_place.sha: $(CHIP_BUILD)/grid/$(CHIP).odb FORCE
	@$(PYTHON) flow/common/stamp.py $@ $< $(CHIP_SDC) $(CHIP_FLOW)/global_place.tcl $(CHIP_COMMON) \
		$(if $(CHIP_GLOBAL_PLACE_ENV),$(CHIP_FLOW)/sync_place.tcl --setting="$(CHIP_GLOBAL_PLACE_ENV)")

$(CHIP_BUILD)/global_place/$(CHIP).odb: $(CHIP_STAMPS)/global_place.sha
	$(call chip_stage,global_place,$(CHIP_FLOW)/global_place.tcl,$(CHIP_GLOBAL_PLACE_ENV))

chip-global-place: $(CHIP_BUILD)/global_place/$(CHIP).odb

# scan chains by location: each from its scan pad through a segment of the top's flops into the
# partition's chain of the same number, balanced on the partition's own chain lengths where it has them
CHIP_PARTITION_CHAINS := $(wildcard $(PARTITION_BUILD)/stitch/figures.json $(PARTITION_BUILD)/stitch/chains.txt)
CHIP_SCAN_ENV = SCAN_IN_PIN=u_pad_scan_in_%d.u_cell/p2c SCAN_END_PIN=u_frame_engine/scan_in[%d] \
	SCAN_CLOCK_PIN=u_pad_core_clk.u_cell/p2c \
	SCAN_PARTITION="$(if $(word 2,$(CHIP_PARTITION_CHAINS)),u_frame_engine $(CHIP_PARTITION_CHAINS))"

$(CHIP_STAMPS)/stitch.sha: $(CHIP_BUILD)/global_place/$(CHIP).odb FORCE
	@$(PYTHON) flow/common/stamp.py $@ $< flow/common/scan_stitch.tcl $(CHIP_PARTITION_CHAINS) $(CHIP_COMMON) \
		--setting="$(CHIP_SCAN_ENV)"

$(CHIP_BUILD)/stitch/$(CHIP).odb: $(CHIP_STAMPS)/stitch.sha
	$(call chip_stage,stitch,flow/common/scan_stitch.tcl,$(CHIP_SCAN_ENV))

chip-stitch: $(CHIP_BUILD)/stitch/$(CHIP).odb

# legal places and timing at the slow corner
$(CHIP_STAMPS)/place.sha: $(CHIP_BUILD)/stitch/$(CHIP).odb FORCE
	@$(PYTHON) flow/common/stamp.py $@ $< $(CHIP_SDC) $(CHIP_FLOW)/place.tcl $(CHIP_FLOW)/clock_tree.tcl $(CHIP_FLOW)/figures.tcl $(CHIP_COMMON)

$(CHIP_BUILD)/place/$(CHIP).odb: $(CHIP_STAMPS)/place.sha
	$(call chip_stage,place,$(CHIP_FLOW)/place.tcl)

chip-place: $(CHIP_BUILD)/place/$(CHIP).odb

# clock trees, then timing repair at the slow and fast corners in both modes
CHIP_SCENE_ENV = LIBS_FAST="$(CHIP_LIBS_FAST)" RCX_RULES=$(PLATFORM)/rcx_patterns.rules
CHIP_HOOKS := $(wildcard tools/hooks/*.tcl)

# the partition's registers by the edge at its clock pin that clocks them, from its routed netlist, for
# the tree stage's flat balance; a stand-in partition has none
CHIP_PARTITION_FINAL := $(PARTITION_BUILD)/final
CHIP_PARTITION_OFFSETS := $(if $(filter own,$(CHIP_PARTITION_TIMING)),$(CHIP_BUILD)/partition/clock_offsets.tsv)
CHIP_PARTITION_CLOCK_ENV = LIBS="$(FE_LIBS_SLOW)" PARTITION=frame_engine PARTITION_CLOCK=core_clk \
	PARTITION_NETLIST=$(CHIP_PARTITION_FINAL)/frame_engine.v PARTITION_SPEF=$(CHIP_PARTITION_FINAL)/frame_engine.spef \
	PARTITION_SDC=$(FE_SDC)

$(CHIP_STAMPS)/partition_clock.sha: FORCE
	@$(PYTHON) flow/common/stamp.py $@ $(CHIP_PARTITION_FINAL)/frame_engine.v $(CHIP_PARTITION_FINAL)/frame_engine.spef \
		$(FE_SDC) $(CHIP_FLOW)/partition_clock.tcl $(FE_LIBS_SLOW)

$(CHIP_BUILD)/partition/clock_offsets.tsv: $(CHIP_STAMPS)/partition_clock.sha
	mkdir -p $(dir $@)
	$(CHIP_PARTITION_CLOCK_ENV) OFFSETS=$@ sta -no_init -no_splash -exit $(CHIP_FLOW)/partition_clock.tcl \
		> $(CHIP_BUILD)/partition/clock_offsets.log 2>&1 || { tail -5 $(CHIP_BUILD)/partition/clock_offsets.log; exit 1; }

# another outline of the same top may give the tree stage settings of its own. The frozen top moves a scan
# lockup latch beside its clock tap where it stands more than 200 um from it, or off the mean, and delays a
# latch that is then early with small buffers: a latch left 1.2 mm from its tap missed the clock slew limit
# at the typical corner, and beside its tap it came 0.39 ns early (run chip-07)
CHIP_CTS_ENV ?= BALANCE_PULL_LATCHES=200 BALANCE_DELAY_CELL=sg13g2_buf_1

$(CHIP_STAMPS)/cts.sha: $(CHIP_BUILD)/place/$(CHIP).odb $(CHIP_PARTITION_OFFSETS) FORCE
	@$(PYTHON) flow/common/stamp.py $@ $< $(CHIP_SDC) $(CHIP_FLOW)/cts.tcl $(CHIP_FLOW)/clock_tree.tcl $(CHIP_FLOW)/flat_balance.tcl \
		$(CHIP_FLOW)/figures.tcl $(CHIP_COMMON) $(CHIP_HOOKS) $(CHIP_PARTITION_LIB_FAST) $(CHIP_PARTITION_OFFSETS) \
		--setting="$(CHIP_LIBS_FAST)" $(if $(CHIP_CTS_ENV),--setting="$(CHIP_CTS_ENV)")

$(CHIP_BUILD)/cts/$(CHIP).odb: $(CHIP_STAMPS)/cts.sha
	$(call chip_stage,cts,$(CHIP_FLOW)/cts.tcl,$(CHIP_SCENE_ENV) $(CHIP_CTS_ENV) \
		$(if $(CHIP_PARTITION_OFFSETS),PARTITION_CLOCK_OFFSETS=$(CHIP_PARTITION_OFFSETS)))

chip-cts: $(CHIP_BUILD)/cts/$(CHIP).odb

# global route, with diodes at the partition's edge
# another outline of the same top may ask for a whole global route after the repairs
CHIP_GLOBAL_ROUTE_ENV ?=

$(CHIP_STAMPS)/global_route.sha: $(CHIP_BUILD)/cts/$(CHIP).odb FORCE
	@$(PYTHON) flow/common/stamp.py $@ $< $(CHIP_SDC) $(CHIP_FLOW)/global_route.tcl $(CHIP_FLOW)/clock_tree.tcl $(CHIP_FLOW)/figures.tcl \
		$(CHIP_COMMON) $(CHIP_HOOKS) $(if $(CHIP_GLOBAL_ROUTE_ENV),--setting="$(CHIP_GLOBAL_ROUTE_ENV)")

$(CHIP_BUILD)/global_route/$(CHIP).odb: $(CHIP_STAMPS)/global_route.sha
	$(call chip_stage,global_route,$(CHIP_FLOW)/global_route.tcl,$(CHIP_SCENE_ENV) $(CHIP_GLOBAL_ROUTE_ENV))

chip-global-route: $(CHIP_BUILD)/global_route/$(CHIP).odb

# antenna repair on the global routes
$(CHIP_STAMPS)/antenna.sha: $(CHIP_BUILD)/global_route/$(CHIP).odb FORCE
	@$(PYTHON) flow/common/stamp.py $@ $< $(CHIP_SDC) $(CHIP_FLOW)/antenna.tcl $(CHIP_FLOW)/figures.tcl \
		$(CHIP_COMMON) $(CHIP_HOOKS)

$(CHIP_BUILD)/antenna/$(CHIP).odb: $(CHIP_STAMPS)/antenna.sha
	$(call chip_stage,antenna,$(CHIP_FLOW)/antenna.tcl,$(CHIP_SCENE_ENV))

chip-antenna: $(CHIP_BUILD)/antenna/$(CHIP).odb

# detailed route, with antenna rounds
$(CHIP_STAMPS)/detail_route.sha: $(CHIP_BUILD)/antenna/$(CHIP).odb FORCE
	@$(PYTHON) flow/common/stamp.py $@ $< $(CHIP_SDC) $(CHIP_FLOW)/detail_route.tcl $(CHIP_FLOW)/clock_tree.tcl $(CHIP_FLOW)/figures.tcl \
		$(CHIP_COMMON) $(CHIP_HOOKS)

$(CHIP_BUILD)/detail_route/$(CHIP).odb: $(CHIP_STAMPS)/detail_route.sha
	$(call chip_stage,detail_route,$(CHIP_FLOW)/detail_route.tcl,$(CHIP_SCENE_ENV))

chip-route: $(CHIP_BUILD)/detail_route/$(CHIP).odb

# fill cells
$(CHIP_STAMPS)/fill.sha: $(CHIP_BUILD)/detail_route/$(CHIP).odb FORCE
	@$(PYTHON) flow/common/stamp.py $@ $< $(CHIP_SDC) $(CHIP_FLOW)/fill.tcl $(CHIP_FLOW)/figures.tcl $(CHIP_COMMON)

$(CHIP_BUILD)/fill/$(CHIP).odb: $(CHIP_STAMPS)/fill.sha
	$(call chip_stage,fill,$(CHIP_FLOW)/fill.tcl,$(CHIP_SCENE_ENV))

chip-fill: $(CHIP_BUILD)/fill/$(CHIP).odb

# the routed top as sign-off reads it, with its checks and extracted timing
$(CHIP_STAMPS)/final.sha: $(CHIP_BUILD)/fill/$(CHIP).odb FORCE
	@$(PYTHON) flow/common/stamp.py $@ $< $(CHIP_SDC) $(CHIP_FLOW)/final.tcl $(CHIP_FLOW)/figures.tcl $(CHIP_COMMON)

$(CHIP_BUILD)/final/$(CHIP).odb: $(CHIP_STAMPS)/final.sha
	$(call chip_stage,final,$(CHIP_FLOW)/final.tcl,$(CHIP_SCENE_ENV))

$(CHIP_BUILD)/final/$(CHIP).def: $(CHIP_BUILD)/final/$(CHIP).odb

# the DEF, netlist and SPEF come with the database
$(CHIP_BUILD)/final/$(CHIP).def $(CHIP_BUILD)/final/$(CHIP).spef: $(CHIP_BUILD)/final/$(CHIP).odb

# seal ring of the die's size; the kit's script takes the die's height as its width
CHIP_DIE = $(shell sed -n 's/^set fp_die {[^ ]* [^ ]* \([^ ]*\) \([^ ]*\)}/\1 \2/p' $(CHIP_BUILD)/floorplan/geometry.tcl)
CHIP_KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

$(CHIP_BUILD)/final/sealring.gds: $(CHIP_BUILD)/floorplan/$(CHIP).odb
	@mkdir -p $(dir $@)
	$(CHIP_KLAYOUT_KIT) klayout -n sg13g2 -zz -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
		-rd width=$(word 2,$(CHIP_DIE)) -rd height=$(word 1,$(CHIP_DIE)) -rd output=$@ > $(CHIP_BUILD)/final/sealring.log 2>&1

# GDS: the routed DEF with the layouts of the kit's cells, pads, bond pads and SRAMs and of the
# partition, then the seal ring and density fill
CHIP_PARTITION_GDS := $(PARTITION_BUILD)/final/frame_engine.gds
CHIP_GDS_FILES := $(strip $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/sg13g2_io.gds $(PLATFORM)/gds/bondpad_70x70.gds \
	$(PLATFORM)/gds/$(CHIP_TAG_SRAM).gds $(CHIP_PARTITION_GDS) $(CHIP_EXTRA_GDS))

$(CHIP_BUILD)/final/$(CHIP).gds: $(CHIP_BUILD)/final/$(CHIP).odb $(CHIP_BUILD)/final/sealring.gds $(CHIP_FLOW)/gds.py \
		$(CHIP_PARTITION_GDS) $(CHIP_EXTRA_GDS)
	$(PYTHON) $(CHIP_FLOW)/gds.py --def $(CHIP_BUILD)/final/$(CHIP).def --top $(CHIP) --technology $(PLATFORM)/sg13g2.lyt \
		--map $(PLATFORM)/sg13g2.map $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(CHIP_MACRO_LEFS)) \
		$(addprefix --gds ,$(CHIP_GDS_FILES)) --seal $(CHIP_BUILD)/final/sealring.gds \
		--figures $(CHIP_BUILD)/final/gds.json --out $@ > $(CHIP_BUILD)/final/gds.log 2>&1 || \
		{ tail -5 $(CHIP_BUILD)/final/gds.log; exit 1; }

chip-final: $(CHIP_BUILD)/final/$(CHIP).gds

# sign-off of the top, on the partition's own views, its GDS and its own run; each run empties its folder
CHIP_SIGNOFF_OUT ?= $(BUILD)/signoff/$(CHIP)

chip-signoff: $(CHIP_BUILD)/final/$(CHIP).gds
	signoff run signoff/$(CHIP).toml -j $(SIGNOFF_JOBS) --out $(CHIP_SIGNOFF_OUT)

# every level from a clean checkout to GDS, the partition first, then the sign-off of each, the ECO on the routed top,
# release 1.1's metal-only change on the ECO chip, release 2.0's base-layer revision, the 130 MHz grade's partition
# and chip, release 4.0's chip, and the own checks on the frozen chip, the ECO chip, the release 1.1 chip, the
# release 2.0 chip, the grade chip and the release 4.0 chip; each runs even where an earlier one fails, and any
# failure fails the target
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-frame_engine || status=1; \
	$(MAKE) --no-print-directory chip-signoff || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory eco2-signoff || status=1; \
	$(MAKE) --no-print-directory rev2-signoff || status=1; \
	$(MAKE) --no-print-directory grade-fe-all || status=1; \
	$(MAKE) --no-print-directory grade-signoff || status=1; \
	$(MAKE) --no-print-directory rev4-signoff || status=1; \
	$(MAKE) --no-print-directory -k checks CHECK_STAGE=final || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	$(MAKE) --no-print-directory rev2-checks || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	$(MAKE) --no-print-directory rev4-checks || status=1; \
	exit $$status

# picture of the routed top; doc/goslarite_chip_routed.png is a copy of it
$(CHIP_BUILD)/final/$(CHIP).png: $(CHIP_BUILD)/final/$(CHIP).gds $(CHIP_FLOW)/routed_image.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(CHIP_FLOW)/routed_image.py -rd gds=$< -rd layers=$(PLATFORM)/sg13g2.lyp \
		-rd png=$@ -rd width=1000 > $(CHIP_BUILD)/final/image.log 2>&1

chip-routed-image: $(CHIP_BUILD)/final/$(CHIP).png

# picture of the placed top
$(CHIP_BUILD)/place/$(CHIP).png: $(CHIP_BUILD)/place/$(CHIP).odb $(CHIP_FLOW)/image.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(CHIP_FLOW)/image.py -rd placed=$(CHIP_BUILD)/place/$(CHIP).def \
		-rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(CHIP_MACRO_LEFS))" -rd png=$@ > $(CHIP_BUILD)/place/image.log 2>&1

chip-image: $(CHIP_BUILD)/place/$(CHIP).png

# constraints before routing, on the placed DEF
chip-early: $(CHIP_BUILD)/place/$(CHIP).odb
	signoff run signoff/$(CHIP).toml --early $(CHIP_BUILD)/place/$(CHIP).def

# the placed top against its floorplan targets
CHIP_FLOORPLAN_CHECKS ?= $(CHIP_FLOW)/floorplan_checks.toml

chip-check-floorplan: $(CHIP_BUILD)/place/$(CHIP).odb
	$(PYTHON) scripts/check_floorplan.py $(CHIP_FLOORPLAN_CHECKS)

ci-goslarite_chip: chip-global-place
