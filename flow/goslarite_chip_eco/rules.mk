ECO := goslarite_chip_eco
ECO_BUILD := $(BUILD)/$(ECO)
ECO_FLOW := flow/$(ECO)
ECO_STAMPS := $(ECO_BUILD)/stamps

# the change: each patch in eco/, in order of name, applied to copies of rtl/ and tb/
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))

# the frozen top that the change lands on (its synthesized netlist, routed layout and seal ring) and
# the partition views that it was built with; both may point to copies
ECO_FROZEN ?= $(CHIP_BUILD)
ECO_PARTITION ?= $(BUILD)/frame_engine
ECO_START := $(ECO_FROZEN)/final/$(CHIP)
ECO_PARTITION_LEF := $(ECO_FROZEN)/partition/frame_engine.lef
ECO_MACRO_LEFS := $(MACRO_LEF_DIR)/sg13g2_io.lef $(MACRO_LEF_DIR)/bondpad_70x70.lef \
	$(MACRO_LEF_DIR)/$(CHIP_TAG_SRAM).lef $(ECO_PARTITION_LEF)
ECO_MACRO_LIBS_SLOW := $(MACRO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(MACRO_LIB_DIR)/$(CHIP_TAG_SRAM)_slow_1p08V_125C.lib $(ECO_PARTITION)/views/frame_engine_slow.lib
ECO_LIBS_SLOW := $(CELL_LIB_SLOW) $(ECO_MACRO_LIBS_SLOW)
ECO_LIBS_FAST := $(CELL_LIB_FAST) $(MACRO_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(MACRO_LIB_DIR)/$(CHIP_TAG_SRAM)_fast_1p32V_m55C.lib $(ECO_PARTITION)/views/frame_engine_fast.lib
ECO_RTL = $(shell $(PYTHON) $(CHIP_FLOW)/top_files.py $(CHIP) $(ECO_BUILD)/rtl frame_engine)
ECO_BONDPAD_LIB := $(CHIP_FLOW)/views/bondpad_70x70.lib

.PHONY: eco-rtl eco-synth eco-patch eco-layout eco-final eco-signoff eco-count

# patched copies of the RTL and bench
ECO_DESIGN := designs/$(ECO).json

$(ECO_STAMPS)/rtl.sha: FORCE
	@$(PYTHON) flow/common/stamp.py $@ $(wildcard rtl/*.sv tb/*.sv) $(ECO_PATCHES) $(ECO_FLOW)/apply_patches.py $(ECO_DESIGN) \
		--setting="$(ECO_PATCHES)"

$(ECO_BUILD)/applied.json: $(ECO_STAMPS)/rtl.sha
	$(PYTHON) $(ECO_FLOW)/apply_patches.py --out $(ECO_BUILD) --design $(ECO_DESIGN) $(ECO_PATCHES)

eco-rtl: $(ECO_BUILD)/applied.json

# the patched top, synthesized as the frozen one was
$(ECO_STAMPS)/synth.sha: $(ECO_BUILD)/applied.json FORCE
	@$(PYTHON) flow/common/stamp.py $@ $(ECO_RTL) $(CHIP_SDC) tools/synth.tcl $(ECO_LIBS_SLOW) $(ECO_PARTITION_LEF) \
		--setting="$(ECO_MACRO_LEFS) $(DONT_USE) $(CLOCK_GATE_CELLS)"

$(ECO_BUILD)/synth/$(CHIP).v: $(ECO_STAMPS)/synth.sha
	$(call synthesize,$(CHIP),$(ECO_RTL),$(CHIP_SDC),$(ECO_LIBS_SLOW),$(ECO_MACRO_LEFS),$(ECO_BUILD)/synth) || \
		{ tail -20 $(ECO_BUILD)/synth/synth.log; exit 1; }

eco-synth: $(ECO_BUILD)/synth/$(CHIP).v

# netlist patch: the changed cones of the new netlist carried into the routed one, as a change list;
# the held inputs and the partition's scan inputs are those of the sign-off's inserted logic
ECO_PATCH_SETTINGS := --hold scan_en=0 --hold test_mode=0 --inserted 'u_frame_engine/scan_in*' \
	--scan-flop sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 --scan-flop sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2

$(ECO_STAMPS)/patch.sha: $(ECO_BUILD)/synth/$(CHIP).v FORCE
	@$(PYTHON) flow/common/stamp.py $@ $< $(ECO_FROZEN)/synth/$(CHIP).v $(ECO_START).v $(ECO_START).def \
		$(ECO_FLOW)/netlist_patch.py $(ECO_FLOW)/netlist.py $(ECO_LIBS_SLOW) $(ECO_MACRO_LEFS) --setting="$(ECO_PATCH_SETTINGS)"

$(ECO_BUILD)/patch/changes.json: $(ECO_STAMPS)/patch.sha
	@mkdir -p $(dir $@)
	@$(PYTHON) -c "import pysat" 2> /dev/null || $(PYTHON) -m pip install --quiet python-sat
	$(PYTHON) $(ECO_FLOW)/netlist_patch.py --liberty $(CELL_LIB_SLOW) $(addprefix --macro-liberty ,$(ECO_MACRO_LIBS_SLOW) \
		$(ECO_BONDPAD_LIB)) --frozen-synth $(ECO_FROZEN)/synth/$(CHIP).v \
		--new-synth $(ECO_BUILD)/synth/$(CHIP).v --routed $(ECO_START).v --def $(ECO_START).def $(ECO_PATCH_SETTINGS) \
		$(addprefix --lef ,$(CELL_LEF) $(ECO_MACRO_LEFS)) \
		--changes $@.partial --changes-tcl $(ECO_BUILD)/patch/changes.tcl --netlist $(ECO_BUILD)/patch/$(CHIP).v \
		--report $(ECO_BUILD)/patch/report.txt \
		> $(ECO_BUILD)/patch/patch.log 2>&1 || { tail -20 $(ECO_BUILD)/patch/patch.log; exit 1; }
	mv $@.partial $@
	@cat $(ECO_BUILD)/patch/patch.log

eco-patch: $(ECO_BUILD)/patch/changes.json

# layout: the change list on a copy of the routed top, new cells placed beside their loads, touched nets
# routed again, then fill; final/ holds the same views as the top's
ECO_LAYOUT_ENV = DESIGN=$(CHIP) DESIGN_BUILD=$(ECO_BUILD) SDC=$(CHIP_SDC) RC_FILE=$(RC_FILE) MODE=flow \
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(ECO_MACRO_LEFS)" LIBS="$(ECO_LIBS_SLOW)" \
	LIBS_FAST="$(ECO_LIBS_FAST)" RCX_RULES=$(PLATFORM)/rcx_patterns.rules CHANGES=$(ECO_BUILD)/patch/changes.tcl

$(ECO_STAMPS)/layout.sha: $(ECO_BUILD)/patch/changes.json FORCE
	@$(PYTHON) flow/common/stamp.py $@ $(ECO_BUILD)/patch/changes.json $(ECO_START).odb $(CHIP_SDC) \
		$(ECO_FLOW)/layout.tcl $(CHIP_FLOW)/figures.tcl $(CHIP_FLOW)/clock_tree.tcl $(CHIP_COMMON) $(CHIP_HOOKS) \
		$(ECO_LIBS_SLOW) $(ECO_LIBS_FAST) $(ECO_MACRO_LEFS)

$(ECO_BUILD)/final/$(CHIP).odb: $(ECO_STAMPS)/layout.sha
	mkdir -p $(ECO_BUILD)/start $(ECO_BUILD)/final
	cp $(ECO_START).odb $(ECO_BUILD)/start/$(CHIP).odb
	$(ECO_LAYOUT_ENV) STAGE=final $(call layout,$(ECO_FLOW)/layout.tcl,$(ECO_BUILD)/final/layout.log) || \
		{ tail -20 $(ECO_BUILD)/final/layout.log; exit 1; }

$(ECO_BUILD)/final/$(CHIP).def $(ECO_BUILD)/final/$(CHIP).v $(ECO_BUILD)/final/$(CHIP).spef: $(ECO_BUILD)/final/$(CHIP).odb

eco-layout: $(ECO_BUILD)/final/$(CHIP).odb

# GDS by the top's own script and arguments, with the frozen top's seal ring
ECO_GDS_FILES := $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/sg13g2_io.gds $(PLATFORM)/gds/bondpad_70x70.gds \
	$(PLATFORM)/gds/$(CHIP_TAG_SRAM).gds $(ECO_PARTITION)/final/frame_engine.gds

$(ECO_STAMPS)/gds.sha: $(ECO_BUILD)/final/$(CHIP).odb FORCE
	@$(PYTHON) flow/common/stamp.py $@ $(ECO_BUILD)/final/$(CHIP).def $(ECO_FROZEN)/final/sealring.gds $(CHIP_FLOW)/gds.py \
		$(ECO_GDS_FILES) $(ECO_MACRO_LEFS)

$(ECO_BUILD)/final/$(CHIP).gds: $(ECO_STAMPS)/gds.sha
	cp $(ECO_FROZEN)/final/sealring.gds $(ECO_BUILD)/final/sealring.gds
	$(PYTHON) $(CHIP_FLOW)/gds.py --def $(ECO_BUILD)/final/$(CHIP).def --top $(CHIP) --technology $(PLATFORM)/sg13g2.lyt \
		--map $(PLATFORM)/sg13g2.map $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(ECO_MACRO_LEFS)) \
		$(addprefix --gds ,$(ECO_GDS_FILES)) --seal $(ECO_BUILD)/final/sealring.gds \
		--figures $(ECO_BUILD)/final/gds.json --workers $(PNR_THREADS) --out $@ > $(ECO_BUILD)/final/gds.log 2>&1 || \
		{ tail -5 $(ECO_BUILD)/final/gds.log; exit 1; }

eco-final: $(ECO_BUILD)/final/$(CHIP).gds

# picture of the routed ECO chip, by the top's own script; doc/goslarite_chip_eco_routed.png is a copy
$(ECO_BUILD)/final/$(CHIP).png: $(ECO_BUILD)/final/$(CHIP).gds $(CHIP_FLOW)/routed_image.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(CHIP_FLOW)/routed_image.py -rd gds=$< -rd layers=$(PLATFORM)/sg13g2.lyp \
		-rd png=$@ -rd width=1000 > $(ECO_BUILD)/final/image.log 2>&1

.PHONY: eco-routed-image
eco-routed-image: $(ECO_BUILD)/final/$(CHIP).png

# the count that the ECO's goal takes 3 % of: the frozen top's standard cells of class CORE, fill aside
eco-count:
	$(PYTHON) $(ECO_FLOW)/cell_count.py --def $(ECO_START).def --lef $(CELL_LEF) --share 0.03

# the ECO's sign-off configuration repeats the top's below its own part: eco-config rewrites that copy,
# and the sign-off refuses a copy that is out of step
ECO_CONFIG = $(PYTHON) $(ECO_FLOW)/signoff_config.py --top signoff/$(CHIP).toml --eco signoff/$(ECO).toml

.PHONY: eco-config
eco-config:
	$(ECO_CONFIG)

# sign-off of the ECO, on the same frozen top and partition views as the flow
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/$(ECO)
ECO_SIGNOFF_VARS ?= -D frozen=$(ECO_FROZEN) -D partition=$(ECO_PARTITION)

eco-signoff: $(ECO_BUILD)/final/$(CHIP).gds
	$(ECO_CONFIG) --check
	signoff run signoff/$(ECO).toml -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF_VARS) --out $(ECO_SIGNOFF_OUT)

# the own checks on the ECO chip: its sign-off run stands for the top's and the partition's run is its
# own; the RTL reset check reads the patched copy
ECO_CHECKS_BUILD := $(BUILD)/checks_eco
ECO_CHECK_SIGNOFF := $(ECO_CHECKS_BUILD)/signoff

$(ECO_BUILD)/final/chains.txt: $(ECO_FROZEN)/stitch/chains.txt $(ECO_BUILD)/patch/changes.json $(ECO_FLOW)/eco_chains.py
	$(PYTHON) $(ECO_FLOW)/eco_chains.py --chains $< --changes $(ECO_BUILD)/patch/changes.json --out $@

.PHONY: eco-checks
eco-checks: $(ECO_BUILD)/final/chains.txt
	mkdir -p $(ECO_CHECK_SIGNOFF)
	ln -sfn $(abspath $(CHECK_SIGNOFF)/frame_engine) $(ECO_CHECK_SIGNOFF)/frame_engine
	ln -sfn $(abspath $(ECO_SIGNOFF_OUT)) $(ECO_CHECK_SIGNOFF)/goslarite_chip
	$(MAKE) --no-print-directory -k checks CHECK_STAGE=final CHECK_SIGNOFF=$(ECO_CHECK_SIGNOFF) \
		CHECKS_BUILD=$(ECO_CHECKS_BUILD) CHECK_TOP_DEF=$(ECO_BUILD)/final/$(CHIP).def SCAN_TOP_CHAINS=$(ECO_BUILD)/final/chains.txt \
		CHIP_RTL_FILES="$(addprefix $(ECO_BUILD)/,$(CHIP_RTL_FILES))"
