ECO2 := goslarite_chip_eco2
ECO2_BUILD := $(BUILD)/$(ECO2)
ECO2_FLOW := flow/$(ECO2)
ECO2_STAMPS := $(ECO2_BUILD)/stamps

# release 1.1: the position ECO's patches, then those of eco/release-1.1, on copies of rtl/ and tb/
ECO2_PATCHES ?= $(ECO_PATCHES) $(sort $(wildcard eco/release-1.1/*.patch))
ECO2_DESIGN := designs/$(ECO2).json
ECO2_RTL = $(shell $(PYTHON) $(CHIP_FLOW)/top_files.py $(CHIP) $(ECO2_BUILD)/rtl frame_engine)

# the chip that the change lands on: release 1.0's ECO chip as its flow leaves it
ECO2_FROM ?= $(ECO_BUILD)
ECO2_START := $(ECO2_FROM)/final/$(CHIP)

.PHONY: eco2-rtl eco2-synth eco2-cones eco2-map eco2-layout eco2-final eco2-equivalence eco2-equivalence-rtl eco2-signoff eco2-checks \
	eco2-routed-image eco2-config

$(ECO2_STAMPS)/rtl.sha: FORCE
	@$(PYTHON) flow/common/stamp.py $@ $(wildcard rtl/*.sv tb/*.sv) $(ECO2_PATCHES) $(ECO_FLOW)/apply_patches.py $(ECO2_DESIGN) \
		--setting="$(ECO2_PATCHES)"

$(ECO2_BUILD)/applied.json: $(ECO2_STAMPS)/rtl.sha
	$(PYTHON) $(ECO_FLOW)/apply_patches.py --out $(ECO2_BUILD) --design $(ECO2_DESIGN) $(ECO2_PATCHES)

eco2-rtl: $(ECO2_BUILD)/applied.json

# release 1.0's synthesis run again to write the choices that built its netlist, which must come out the same
# byte for byte
ECO2_LIKE := $(ECO2_BUILD)/like/choices.txt

$(ECO2_STAMPS)/like.sha: $(ECO_BUILD)/synth/$(CHIP).v FORCE
	@mkdir -p $(ECO2_STAMPS)
	@$(PYTHON) flow/common/stamp.py $@ $(ECO_RTL) $(CHIP_SDC) tools/synth.tcl tools/synth_like.tcl $(ECO_LIBS_SLOW) \
		$(ECO_PARTITION_LEF) $< --setting="$(ECO_MACRO_LEFS) $(DONT_USE) $(CLOCK_GATE_CELLS)"

$(ECO2_LIKE): SYNTH_SCRIPT := tools/synth_like.tcl
$(ECO2_LIKE): SYNTH_LIKE :=
$(ECO2_LIKE): $(ECO2_STAMPS)/like.sha
	$(call synthesize,$(CHIP),$(ECO_RTL),$(CHIP_SDC),$(ECO_LIBS_SLOW),$(ECO_MACRO_LEFS),$(ECO2_BUILD)/like) || \
		{ tail -20 $(ECO2_BUILD)/like/synth.log; exit 1; }
	cmp $(ECO2_BUILD)/like/$(CHIP).v $(ECO_BUILD)/synth/$(CHIP).v || \
		{ echo "eco2: release 1.0's synthesis did not come out as before, so its choices can't be used"; rm -f $@; exit 1; }

# the patched RTL synthesized as the frozen top was, with the operators built as release 1.0's were: the reference
# of the sign-off's equivalence, whose registers the routed chip's frozen adder trees then match
$(ECO2_STAMPS)/synth.sha: $(ECO2_BUILD)/applied.json $(ECO2_LIKE) FORCE
	@$(PYTHON) flow/common/stamp.py $@ $(ECO2_RTL) $(CHIP_SDC) tools/synth.tcl tools/synth_like.tcl $(ECO2_LIKE) \
		$(ECO_LIBS_SLOW) $(ECO_PARTITION_LEF) --setting="$(ECO_MACRO_LEFS) $(DONT_USE) $(CLOCK_GATE_CELLS)"

$(ECO2_BUILD)/synth/$(CHIP).v: SYNTH_SCRIPT := tools/synth_like.tcl
$(ECO2_BUILD)/synth/$(CHIP).v: SYNTH_LIKE := $(ECO2_LIKE)
$(ECO2_BUILD)/synth/$(CHIP).v: $(ECO2_STAMPS)/synth.sha
	$(call synthesize,$(CHIP),$(ECO2_RTL),$(CHIP_SDC),$(ECO_LIBS_SLOW),$(ECO_MACRO_LEFS),$(ECO2_BUILD)/synth) || \
		{ tail -20 $(ECO2_BUILD)/synth/synth.log; exit 1; }

eco2-synth: $(ECO2_BUILD)/synth/$(CHIP).v

# the match lanes' distance registers against release 1.0's synthesis: gate by gate, and by the share of release
# 1.0's inner points that the new cones compute too, on which the equivalence proof pairs the two; a report
ECO2_CONES := u_search\.u_match_(even|odd)\.distance_b\[[0-9]+\]

$(ECO2_BUILD)/synth/cones.txt: $(ECO2_BUILD)/synth/$(CHIP).v $(ECO2_FLOW)/cone_compare.py
	$(PYTHON) $(ECO2_FLOW)/cone_compare.py $(addprefix --liberty ,$(ECO_LIBS_SLOW)) --reference $(ECO_BUILD)/synth/$(CHIP).v \
		--netlist $< --registers '$(ECO2_CONES)' --report $@ > /dev/null

eco2-cones: $(ECO2_BUILD)/synth/cones.txt

# the condition on the spare gates, as a change list
ECO2_MAP_SETTINGS := --hold scan_en=0 --hold test_mode=0

$(ECO2_STAMPS)/map.sha: FORCE
	@mkdir -p $(ECO2_STAMPS)
	@$(PYTHON) flow/common/stamp.py $@ $(ECO2_START).v $(ECO2_START).def $(ECO2_FLOW)/spare_map.py \
		$(ECO_FLOW)/netlist.py $(ECO_LIBS_SLOW) $(ECO_BONDPAD_LIB) --setting="$(ECO2_MAP_SETTINGS)"

$(ECO2_BUILD)/map/changes.tcl: $(ECO2_STAMPS)/map.sha
	@mkdir -p $(dir $@)
	$(PYTHON) $(ECO2_FLOW)/spare_map.py --netlist $(ECO2_START).v --def $(ECO2_START).def --liberty $(CELL_LIB_SLOW) \
		$(addprefix --macro-liberty ,$(ECO_MACRO_LIBS_SLOW) $(ECO_BONDPAD_LIB)) $(ECO2_MAP_SETTINGS) \
		--changes-tcl $@.partial --report $(ECO2_BUILD)/map/report.txt --figures $(ECO2_BUILD)/map/figures.json \
		> $(ECO2_BUILD)/map/map.log 2>&1 || { tail -20 $(ECO2_BUILD)/map/map.log; exit 1; }
	mv $@.partial $@

eco2-map: $(ECO2_BUILD)/map/changes.tcl

# layout: the change list on a copy of the routed chip, the touched nets routed again, no cell placed
ECO2_LAYOUT_ENV = DESIGN=$(CHIP) DESIGN_BUILD=$(ECO2_BUILD) SDC=$(CHIP_SDC) RC_FILE=$(RC_FILE) MODE=flow \
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(ECO_MACRO_LEFS)" LIBS="$(ECO_LIBS_SLOW)" \
	LIBS_FAST="$(ECO_LIBS_FAST)" RCX_RULES=$(PLATFORM)/rcx_patterns.rules CHANGES=$(ECO2_BUILD)/map/changes.tcl

$(ECO2_STAMPS)/layout.sha: $(ECO2_BUILD)/map/changes.tcl FORCE
	@$(PYTHON) flow/common/stamp.py $@ $< $(ECO2_START).odb $(CHIP_SDC) $(ECO2_FLOW)/metal_eco.tcl \
		$(CHIP_FLOW)/figures.tcl $(CHIP_COMMON) $(CHIP_HOOKS) $(ECO_LIBS_SLOW) $(ECO_LIBS_FAST) $(ECO_MACRO_LEFS)

$(ECO2_BUILD)/final/$(CHIP).odb: $(ECO2_STAMPS)/layout.sha
	mkdir -p $(ECO2_BUILD)/start $(ECO2_BUILD)/final
	cp $(ECO2_START).odb $(ECO2_BUILD)/start/$(CHIP).odb
	$(ECO2_LAYOUT_ENV) STAGE=final $(call layout,$(ECO2_FLOW)/metal_eco.tcl,$(ECO2_BUILD)/final/layout.log) || \
		{ tail -20 $(ECO2_BUILD)/final/layout.log; exit 1; }
	@test ! -s $(ECO2_BUILD)/final/reports/base_layers.rpt || \
		{ echo "eco2: cells changed"; head $(ECO2_BUILD)/final/reports/base_layers.rpt; exit 1; }

$(ECO2_BUILD)/final/$(CHIP).def $(ECO2_BUILD)/final/$(CHIP).v $(ECO2_BUILD)/final/$(CHIP).spef: $(ECO2_BUILD)/final/$(CHIP).odb

eco2-layout: $(ECO2_BUILD)/final/$(CHIP).odb

# GDS: the start's seal ring and front-end fill, metal fill worked out again, base layers compared
ECO2_GDS_FILES := $(ECO_GDS_FILES)

$(ECO2_STAMPS)/gds.sha: $(ECO2_BUILD)/final/$(CHIP).odb FORCE
	@$(PYTHON) flow/common/stamp.py $@ $(ECO2_BUILD)/final/$(CHIP).def $(ECO2_START).gds $(ECO2_FROM)/final/sealring.gds \
		$(ECO2_FLOW)/gds_metal.py $(CHIP_FLOW)/gds.py $(ECO2_GDS_FILES) $(ECO_MACRO_LEFS)

$(ECO2_BUILD)/final/$(CHIP).gds: $(ECO2_STAMPS)/gds.sha
	cp $(ECO2_FROM)/final/sealring.gds $(ECO2_BUILD)/final/sealring.gds
	$(PYTHON) $(ECO2_FLOW)/gds_metal.py --def $(ECO2_BUILD)/final/$(CHIP).def --top $(CHIP) \
		--technology $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
		$(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(ECO_MACRO_LEFS)) $(addprefix --gds ,$(ECO2_GDS_FILES)) \
		--seal $(ECO2_BUILD)/final/sealring.gds --start-gds $(ECO2_START).gds --figures $(ECO2_BUILD)/final/gds.json \
		--workers $(PNR_THREADS) --out $@ > $(ECO2_BUILD)/final/gds.log 2>&1 || \
		{ tail -5 $(ECO2_BUILD)/final/gds.log; exit 1; }

eco2-final: $(ECO2_BUILD)/final/$(CHIP).gds

# the routed netlist against the patched RTL, in functional mode from rst_n, with the partition and the SRAMs
# compared at their pins and the signal pads read as the wires they are: against the netlist synthesized from
# the RTL, and against the RTL itself; the checker refuses a path through a link, and build/ is one
ECO2_EQUIV_REFERENCE_LIBS = $(shell realpath $(ECO_LIBS_SLOW) $(ECO_BONDPAD_LIB))
ECO2_EQUIV_LIBS = $(shell realpath $(CELL_LIB_SLOW) $(MACRO_LIB_DIR)/$(CHIP_TAG_SRAM)_slow_1p08V_125C.lib \
	$(ECO_PARTITION)/views/frame_engine_slow.lib $(ECO_BONDPAD_LIB))
ECO2_EQUIV_CLOCKS := core_clk frame_clk spi_sclk
ECO2_EQUIV_WALL_S ?= 3600
ECO2_EQUIV_COPY = $(PYTHON) $(ECO2_FLOW)/equivalence_netlist.py --top $(CHIP)

$(ECO2_BUILD)/equivalence/report.json: $(ECO2_BUILD)/final/$(CHIP).odb $(ECO2_BUILD)/synth/$(CHIP).v \
		$(ECO2_FLOW)/equivalence_netlist.py $(ECO2_FLOW)/pad_models.v tools/equivalence_netlists.yaml.in
	$(ECO2_EQUIV_COPY) $(ECO2_BUILD)/final/$(CHIP).v $(ECO2_BUILD)/final/$(CHIP)_equivalence.v
	$(ECO2_EQUIV_COPY) $(ECO2_BUILD)/synth/$(CHIP).v $(ECO2_BUILD)/synth/$(CHIP)_equivalence.v
	$(call netlist_equivalence,$(CHIP),$(ECO2_BUILD)/synth/$(CHIP)_equivalence.v,$(ECO2_EQUIV_LIBS),$(ECO2_BUILD)/final/$(CHIP)_equivalence.v,$(ECO2_BUILD)/equivalence,$(ECO2_EQUIV_CLOCKS),$(abspath $(ECO2_FLOW)/pad_models.v),$(ECO2_EQUIV_WALL_S)) || \
		{ tail -n 5 $(CURDIR)/$(ECO2_BUILD)/equivalence/*.log; exit 1; }

# against the RTL itself the checker has found no relation for the distance registers of the match lanes and
# the message nibble, on release 1.0's chip too, and ends undecided; the target stays, outside make signoff
$(ECO2_BUILD)/equivalence_rtl/report.json: $(ECO2_BUILD)/final/$(CHIP).odb $(ECO2_BUILD)/synth/$(CHIP).v \
		$(ECO2_FLOW)/equivalence_netlist.py $(ECO2_FLOW)/pad_models.v tools/equivalence_chip.yaml.in
	$(ECO2_EQUIV_COPY) $(ECO2_BUILD)/final/$(CHIP).v $(ECO2_BUILD)/final/$(CHIP)_equivalence.v
	$(call chip_equivalence,$(CHIP),$(ECO2_RTL),$(ECO2_EQUIV_REFERENCE_LIBS),$(ECO2_EQUIV_LIBS),$(ECO2_BUILD)/final/$(CHIP)_equivalence.v,$(ECO2_BUILD)/equivalence_rtl,$(ECO2_BUILD)/synth/stages,$(ECO2_EQUIV_CLOCKS),$(abspath $(ECO2_FLOW)/pad_models.v),$(ECO2_EQUIV_WALL_S)) || \
		{ tail -n 5 $(CURDIR)/$(ECO2_BUILD)/equivalence_rtl/*.log; exit 1; }

eco2-equivalence-rtl: $(ECO2_BUILD)/equivalence_rtl/report.json

eco2-equivalence: $(ECO2_BUILD)/equivalence/report.json

# picture of the routed release 1.1 chip, by the top's own script
$(ECO2_BUILD)/final/$(CHIP).png: $(ECO2_BUILD)/final/$(CHIP).gds $(CHIP_FLOW)/routed_image.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(CHIP_FLOW)/routed_image.py -rd gds=$< -rd layers=$(PLATFORM)/sg13g2.lyp \
		-rd png=$@ -rd width=1000 > $(ECO2_BUILD)/final/image.log 2>&1

eco2-routed-image: $(ECO2_BUILD)/final/$(CHIP).png

# sign-off on the release 1.0 chip's final database and the partition views that both were built with
ECO2_SIGNOFF_OUT ?= $(BUILD)/signoff/$(ECO2)
ECO2_SIGNOFF_VARS ?= -D start=$(ECO2_FROM) -D partition=$(ECO_PARTITION)

eco2-config:
	$(PYTHON) $(ECO_FLOW)/signoff_config.py --top signoff/$(CHIP).toml --eco signoff/$(ECO2).toml

eco2-signoff: $(ECO2_BUILD)/final/$(CHIP).gds $(ECO2_BUILD)/equivalence/report.json
	$(PYTHON) $(ECO_FLOW)/signoff_config.py --top signoff/$(CHIP).toml --eco signoff/$(ECO2).toml --check
	signoff run signoff/$(ECO2).toml -j $(SIGNOFF_JOBS) $(ECO2_SIGNOFF_VARS) --out $(ECO2_SIGNOFF_OUT)

# the own checks on the release 1.1 chip, from its sign-off run; its scan chains are release 1.0's
ECO2_CHECKS_BUILD := $(BUILD)/checks_eco2
ECO2_CHECK_SIGNOFF := $(ECO2_CHECKS_BUILD)/signoff

eco2-checks: $(ECO_BUILD)/final/chains.txt
	mkdir -p $(ECO2_CHECK_SIGNOFF)
	ln -sfn $(abspath $(CHECK_SIGNOFF)/frame_engine) $(ECO2_CHECK_SIGNOFF)/frame_engine
	ln -sfn $(abspath $(ECO2_SIGNOFF_OUT)) $(ECO2_CHECK_SIGNOFF)/goslarite_chip
	$(MAKE) --no-print-directory -k checks CHECK_STAGE=final CHECK_SIGNOFF=$(ECO2_CHECK_SIGNOFF) \
		CHECKS_BUILD=$(ECO2_CHECKS_BUILD) CHECK_TOP_DEF=$(ECO2_BUILD)/final/$(CHIP).def SCAN_TOP_CHAINS=$(ECO_BUILD)/final/chains.txt \
		CHIP_RTL_FILES="$(addprefix $(ECO2_BUILD)/,$(CHIP_RTL_FILES))"

# the kit's extra DRC rules, which a release leaves out above 10,000 cells: the decks alone, once on the
# partition's GDS and once on the release 1.1 chip's, each from a copy of its configuration with the rules
# on and more time, each under a name of its own
DECKS_EXTRA_BUILD := $(BUILD)/decks_extra
DECKS_EXTRA_PATIENCE := 12

.PHONY: decks-extra decks-extra-frame_engine decks-extra-$(ECO2)
$(DECKS_EXTRA_BUILD)/%.toml: signoff/%.toml
	@mkdir -p $(dir $@)
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's/^patience = .*/patience = $(DECKS_EXTRA_PATIENCE)/' \
		-e '/^include = /a name = "$*-extra_rules"' $< > $@
	grep -q '^extra_rules = true$$' $@ && grep -q '^patience = $(DECKS_EXTRA_PATIENCE)$$' $@ && grep -q '^name = ' $@

decks-extra-frame_engine: $(DECKS_EXTRA_BUILD)/frame_engine.toml $(FE_BUILD)/final/$(FE).gds
	signoff run $< --only decks -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/frame_engine_extra_rules

decks-extra-$(ECO2): $(DECKS_EXTRA_BUILD)/$(ECO2).toml $(ECO2_BUILD)/final/$(CHIP).gds
	signoff run $< --only decks -j $(SIGNOFF_JOBS) $(ECO2_SIGNOFF_VARS) --out $(BUILD)/signoff/$(ECO2)_extra_rules

decks-extra: decks-extra-frame_engine decks-extra-$(ECO2)
