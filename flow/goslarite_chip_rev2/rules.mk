REV2 := goslarite_chip_rev2
REV2_BUILD := $(BUILD)/$(REV2)
REV2_FLOW := flow/$(REV2)

# release 2.0: release 1.1's RTL as make builds it (the frozen rtl/ with both changes' patches, in
# release 1.1's build), synthesized anew and laid out by the top's own stages on the revision's outline.
# Each rev2-STAGE target runs the top's chip-STAGE target with the build folder, the RTL and the outline
# script set to the revision's; the partition and its views are the same as the frozen top's
REV2_STAGES := stub synth floorplan scan grid global-place stitch place cts global-route antenna route fill final \
	routed-image image check-floorplan
REV2_OUTLINE ?= 2
# the tree stage lets a clock branch that its own path cannot bring to the mean take any tree net whose
# driver stands within this many um of it, moves a scan lockup latch left off the mean beside its clock tap
# and balances again, and delays a latch that stays early with small buffers
REV2_BALANCE_REACH ?= 300
# and moves a lockup latch beside its tap where it stands farther than this many um from it
REV2_LATCH_REACH ?= 200
# the revision's bond pad cell, made at build time from the kit's
REV2_BONDPAD := $(REV2_BUILD)/bondpad/bondpad_70x74
REV2_FLOORPLAN_CHECKS ?= $(REV2_FLOW)/floorplan_checks.toml
# the patched copy of the RTL that the top is built from: release 1.1's
REV2_SOURCE ?= $(ECO2_BUILD)
# settings that a later release adds to the tree stage's
REV2_CTS_EXTRA ?=
# the global route stage routes the repaired netlist whole again (run rev2-01)
REV2_GLOBAL_ROUTE_AGAIN ?= 1

$(REV2_BONDPAD).lef: $(REV2_FLOW)/bond_pad_cell.py $(MACRO_LEF_DIR)/bondpad_70x70.lef $(PLATFORM)/gds/bondpad_70x70.gds
	$(PYTHON) $(REV2_FLOW)/bond_pad_cell.py --lef $(MACRO_LEF_DIR)/bondpad_70x70.lef --gds $(PLATFORM)/gds/bondpad_70x70.gds \
		--out $(dir $@)

$(REV2_BONDPAD).gds: $(REV2_BONDPAD).lef

REV2_MAKE = $(MAKE) --no-print-directory CHIP_BUILD=$(REV2_BUILD) CHIP_RTL_DIR=$(REV2_SOURCE)/rtl \
	CHIP_FLOORPLAN_PY=$(REV2_FLOW)/floorplan.py CHIP_FLOORPLAN_ENV=REV2_OUTLINE=$(REV2_OUTLINE) \
	CHIP_FLOORPLAN_INPUTS="$(CHIP_FLOW)/floorplan.py" \
	CHIP_EXTRA_MACRO_LEFS=$(REV2_BONDPAD).lef CHIP_EXTRA_GDS=$(REV2_BONDPAD).gds \
	CHIP_FLOORPLAN_CHECKS=$(REV2_FLOORPLAN_CHECKS) CHIP_GLOBAL_ROUTE_ENV=GLOBAL_ROUTE_AGAIN=$(REV2_GLOBAL_ROUTE_AGAIN) \
	CHIP_CTS_ENV="BALANCE_NEAR_NETS=$(REV2_BALANCE_REACH) BALANCE_PULL_LATCHES=$(REV2_LATCH_REACH) BALANCE_DELAY_CELL=sg13g2_buf_1$(if $(REV2_CTS_EXTRA), $(REV2_CTS_EXTRA))"

.PHONY: $(addprefix rev2-,$(REV2_STAGES))
$(foreach stage,$(REV2_STAGES),$(eval rev2-$(stage): $(REV2_SOURCE)/applied.json $(REV2_BONDPAD).lef ; $$(REV2_MAKE) chip-$(stage)))

# the three outlines judged at global route (run rev2-01), each in a folder of its own: 1 moves the pad ring
# alone, 2 is the release's, 3 puts the partition on the router's grid as well
.PHONY: rev2-outlines
rev2-outlines: $(ECO2_BUILD)/applied.json $(REV2_BONDPAD).lef
	for outline in 1 2 3; do \
		$(MAKE) --no-print-directory rev2-global-route REV2_OUTLINE=$$outline REV2_BUILD=$(REV2_BUILD)_outline$$outline || exit 1; \
	done

# the sign-off configuration: its own part, then the frozen top's with the feed points of the revision's
# layout, found in its power grid
REV2_SOURCES := $(REV2_BUILD)/grid/power_sources.txt
REV2_CONFIG = $(PYTHON) $(REV2_FLOW)/power_sources.py --def $(REV2_BUILD)/grid/$(CHIP).def > $(REV2_SOURCES) && \
	$(PYTHON) $(REV2_FLOW)/signoff_config.py --top signoff/$(CHIP).toml --rev2 signoff/$(REV2).toml --sources $(REV2_SOURCES) \
		--drop-crossing '["*"]'

.PHONY: rev2-config rev2-signoff rev2-early
rev2-config: rev2-grid
	$(REV2_CONFIG)

REV2_SIGNOFF_OUT ?= $(BUILD)/signoff/$(REV2)

rev2-signoff: rev2-final
	$(REV2_CONFIG) --check
	signoff run signoff/$(REV2).toml -j $(SIGNOFF_JOBS) --out $(REV2_SIGNOFF_OUT)

# constraints before routing, on the placed DEF
rev2-early: rev2-place
	signoff run signoff/$(REV2).toml --early $(REV2_BUILD)/place/$(CHIP).def --out $(BUILD)/signoff/$(REV2)_early

# the kit's extra DRC rules on the release 2.0 chip, from a copy of its configuration with the rules on
.PHONY: decks-extra-$(REV2)
decks-extra-$(REV2): $(DECKS_EXTRA_BUILD)/$(REV2).toml rev2-final
	signoff run $< --only decks -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(REV2)_extra_rules

decks-extra: decks-extra-$(REV2)

# the own checks on the release 2.0 chip, from its sign-off run and the partition's; its scan chains are its
# own, and the RTL reset check reads release 1.1's patched copy
REV2_CHECKS_BUILD := $(BUILD)/checks_rev2
REV2_CHECK_SIGNOFF := $(REV2_CHECKS_BUILD)/signoff

.PHONY: rev2-checks
rev2-checks: $(ECO2_BUILD)/applied.json
	mkdir -p $(REV2_CHECK_SIGNOFF)
	ln -sfn $(abspath $(CHECK_SIGNOFF)/frame_engine) $(REV2_CHECK_SIGNOFF)/frame_engine
	ln -sfn $(abspath $(REV2_SIGNOFF_OUT)) $(REV2_CHECK_SIGNOFF)/goslarite_chip
	$(MAKE) --no-print-directory -k checks CHECK_STAGE=final CHECK_SIGNOFF=$(REV2_CHECK_SIGNOFF) \
		CHECKS_BUILD=$(REV2_CHECKS_BUILD) CHECK_TOP_DEF=$(REV2_BUILD)/final/$(CHIP).def \
		CHECK_PARTITION_LEF=$(REV2_BUILD)/partition/frame_engine.lef SCAN_TOP_CHAINS=$(REV2_BUILD)/stitch/chains.txt \
		CHECK_EXTRA_LEFS=$(REV2_BONDPAD).lef CHECK_EXTRA_LIBS=$(REV2_FLOW)/views/bondpad_70x74.lib \
		CHECK_EXTRA_MODELS=$(REV2_FLOW)/views/bondpad_70x74.v \
		CHIP_RTL_FILES="$(addprefix $(ECO2_BUILD)/,$(CHIP_RTL_FILES))"

# the bonding plan's table in the integration notes, generated from release 2.0's and release 1.0's routed
# DEFs; rev2-bonding-check fails where the notes no longer hold it
REV2_BONDING = $(PYTHON) $(REV2_FLOW)/bonding_table.py --def $(REV2_BUILD)/final/$(CHIP).def \
	--before $(CHIP_BUILD)/final/$(CHIP).def --plan $(REV2_BUILD)/floorplan/bonding.csv

.PHONY: rev2-bonding rev2-bonding-check
rev2-bonding:
	$(REV2_BONDING)

rev2-bonding-check:
	$(REV2_BONDING) --check doc/integration.rst
