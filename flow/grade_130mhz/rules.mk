GRADE_PERIOD := 7.69
GRADE_FE_BUILD := $(BUILD)/frame_engine_130mhz
GRADE_BUILD := $(BUILD)/goslarite_chip_130mhz
GRADE_FLOW := flow/grade_130mhz
GRADE_FE_CONFIG := signoff/frame_engine_130mhz.toml
GRADE_CONFIG := signoff/goslarite_chip_130mhz.toml
GRADE_FE_SIGNOFF_OUT ?= $(BUILD)/signoff/frame_engine_130mhz
GRADE_SIGNOFF_OUT ?= $(BUILD)/signoff/goslarite_chip_130mhz

# partition: each strip's capture flops stand beside their macro's data pins (doc/plan.rst, 130 MHz grade)
GRADE_FE_MAKE = $(MAKE) --no-print-directory FE_BUILD=$(GRADE_FE_BUILD) CORE_PERIOD=$(GRADE_PERIOD) \
	FE_GLOBAL_PLACE_ENV=CAPTURE_BESIDE_PINS=1 FE_SIGNOFF_CONFIG=$(GRADE_FE_CONFIG) FE_SIGNOFF_OUT=$(GRADE_FE_SIGNOFF_OUT)

# the partition from synthesis through its views and sign-off, as signoff-frame_engine builds it
.PHONY: grade-fe-all
grade-fe-all:
	$(GRADE_FE_MAKE) signoff-frame_engine

GRADE_FE_STAGES := synth floorplan scan grid global-place stitch place equivalence check-floorplan cts repair \
	global-route antenna route fill final views signoff image
.PHONY: $(addprefix grade-fe-,$(GRADE_FE_STAGES))
$(foreach stage,$(GRADE_FE_STAGES),$(eval grade-fe-$(stage): ; $$(GRADE_FE_MAKE) fe-$(stage)))

# configurations and design files, generated from the partition's and release 2.0's; grade-config-check fails
# where a committed copy is out of step. Release 2.0's chains end on link-domain flops before the partition's
# scan inputs and its configuration lists that crossing; the grade's end on core_clk flops, so it is left out
GRADE_CONFIG_RUN = $(PYTHON) $(GRADE_FLOW)/grade_config.py --period $(GRADE_PERIOD)
GRADE_GENERATE = \
	$(GRADE_CONFIG_RUN) --base designs/frame_engine.json --out designs/frame_engine_130mhz.json \
		--flow-config $(GRADE_FLOW)/rules.mk $(1) && \
	$(GRADE_CONFIG_RUN) --base designs/goslarite_chip_eco2.json --out designs/goslarite_chip_130mhz.json \
		--flow-config $(GRADE_FLOW)/rules.mk --move build/$(ECO2)/=build/goslarite_chip_130mhz/ $(1) && \
	$(GRADE_CONFIG_RUN) --base signoff/frame_engine.toml --out $(GRADE_FE_CONFIG) \
		--limits signoff/frame_engine_130mhz.limits.toml --header $(GRADE_FLOW)/header_frame_engine.txt \
		--move designs/frame_engine.json=designs/frame_engine_130mhz.json \
		--move build/frame_engine/=build/frame_engine_130mhz/ $(1) && \
	$(GRADE_CONFIG_RUN) --base signoff/$(REV2).toml --out $(GRADE_CONFIG) \
		--limits signoff/goslarite_chip_130mhz.limits.toml --header $(GRADE_FLOW)/header_chip.txt \
		--move designs/goslarite_chip_eco2.json=designs/goslarite_chip_130mhz.json \
		--move build/$(REV2)/=build/goslarite_chip_130mhz/ --move build/frame_engine/=build/frame_engine_130mhz/ \
		--append $(GRADE_FLOW)/crossings.toml --drop 'to = ["u_frame_engine.scan_in"]' $(1)

.PHONY: grade-config grade-config-check
grade-config:
	$(call GRADE_GENERATE,)

grade-config-check:
	$(call GRADE_GENERATE,--check)

# the top's RTL: release 1.1's patches, then the grade's own (eco/grade-130mhz), on copies of rtl/ and tb/
GRADE_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard eco/grade-130mhz/*.patch))
GRADE_DESIGN := designs/goslarite_chip_130mhz.json
GRADE_STAMPS := $(GRADE_BUILD)/stamps

$(GRADE_STAMPS)/rtl.sha: FORCE
	@$(PYTHON) flow/common/stamp.py $@ $(wildcard rtl/*.sv tb/*.sv) $(GRADE_PATCHES) $(ECO_FLOW)/apply_patches.py \
		$(GRADE_DESIGN) --setting="$(GRADE_PATCHES)"

$(GRADE_BUILD)/applied.json: $(GRADE_STAMPS)/rtl.sha
	$(PYTHON) $(ECO_FLOW)/apply_patches.py --out $(GRADE_BUILD) --design $(GRADE_DESIGN) $(GRADE_PATCHES)

.PHONY: grade-rtl
grade-rtl: $(GRADE_BUILD)/applied.json

# top: release 2.0's stages in the grade's folder, on the grade's partition and RTL; the global route stage keeps the
# incremental route of the repaired netlist, which left 10 edges over capacity where a whole route left 78,
# 71 of them pairs of nets in single TopMetal1 tracks between straps (doc/plan.rst, 130 MHz grade)
GRADE_FLOORPLAN_CHECKS := $(GRADE_BUILD)/floorplan_checks.toml
GRADE_MAKE = $(MAKE) --no-print-directory REV2_BUILD=$(GRADE_BUILD) PARTITION_BUILD=$(GRADE_FE_BUILD) \
	CORE_PERIOD=$(GRADE_PERIOD) REV2_SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) REV2_FLOORPLAN_CHECKS=$(GRADE_FLOORPLAN_CHECKS) \
	REV2_GLOBAL_ROUTE_AGAIN=0 REV2_SOURCE=$(GRADE_BUILD)
.PHONY: $(addprefix grade-,$(REV2_STAGES))
$(foreach stage,$(REV2_STAGES),$(eval grade-$(stage): $(GRADE_FLOORPLAN_CHECKS) ; $$(GRADE_MAKE) rev2-$(stage)))

# release 2.0's floorplan targets, read from the grade's folder
$(GRADE_FLOORPLAN_CHECKS): $(REV2_FLOW)/floorplan_checks.toml
	@mkdir -p $(dir $@)
	sed -e 's|build/$(REV2)/|build/goslarite_chip_130mhz/|g' \
		-e 's|^limits = "signoff/goslarite_chip.limits.toml"|limits = "signoff/goslarite_chip_130mhz.limits.toml"|' $< > $@
	! grep -q 'build/$(REV2)/\|limits = "signoff/goslarite_chip.limits.toml"' $@

# the grade keeps release 2.0's feed points: its grid must give the lines that its configuration holds
GRADE_SOURCES := $(GRADE_BUILD)/grid/power_sources.txt
.PHONY: grade-sources-check grade-signoff grade-fe-signoff-record grade-signoff-record
grade-sources-check: grade-grid
	$(PYTHON) $(REV2_FLOW)/power_sources.py --def $(GRADE_BUILD)/grid/$(CHIP).def > $(GRADE_SOURCES)
	@for line in $$(grep '^sources\.' $(GRADE_SOURCES) | tr ' ' '~'); do \
		grep -qxF "$$(echo $$line | tr '~' ' ')" $(GRADE_CONFIG) || \
			{ echo "$(GRADE_CONFIG) lacks the feed points of the grade's grid: $$line"; exit 1; }; \
	done

grade-signoff: grade-final grade-sources-check grade-config-check
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) --out $(GRADE_SIGNOFF_OUT)

# constraints before routing, on the placed DEFs
.PHONY: grade-fe-early grade-early
grade-fe-early: grade-fe-place
	signoff run $(GRADE_FE_CONFIG) --early $(GRADE_FE_BUILD)/place/frame_engine.def --out $(BUILD)/signoff/frame_engine_130mhz_early

grade-early: grade-global-place
	signoff run $(GRADE_CONFIG) --early $(GRADE_BUILD)/global_place/$(CHIP).def --out $(BUILD)/signoff/goslarite_chip_130mhz_early

# the own checks on the grade chip, from both grade sign-off runs, with the grade's limits and period
GRADE_CHECKS_BUILD := $(BUILD)/checks_130mhz
GRADE_CHECK_SIGNOFF := $(GRADE_CHECKS_BUILD)/signoff

.PHONY: grade-checks grade-pad-ring-room grade-bonding-check
grade-checks: $(GRADE_BUILD)/applied.json
	mkdir -p $(GRADE_CHECK_SIGNOFF)
	ln -sfn $(abspath $(GRADE_FE_SIGNOFF_OUT)) $(GRADE_CHECK_SIGNOFF)/frame_engine
	ln -sfn $(abspath $(GRADE_SIGNOFF_OUT)) $(GRADE_CHECK_SIGNOFF)/goslarite_chip
	$(MAKE) --no-print-directory -k checks CHECK_STAGE=final CHECK_SIGNOFF=$(GRADE_CHECK_SIGNOFF) \
		CHECKS_BUILD=$(GRADE_CHECKS_BUILD) CHECK_TOP_DEF=$(GRADE_BUILD)/final/$(CHIP).def \
		CHECK_PARTITION_LEF=$(GRADE_BUILD)/partition/frame_engine.lef SCAN_TOP_CHAINS=$(GRADE_BUILD)/stitch/chains.txt \
		CHECK_EXTRA_LEFS=$(GRADE_BUILD)/bondpad/bondpad_70x74.lef CHECK_EXTRA_LIBS=$(REV2_FLOW)/views/bondpad_70x74.lib \
		CHECK_EXTRA_MODELS=$(REV2_FLOW)/views/bondpad_70x74.v PARTITION_BUILD=$(GRADE_FE_BUILD) CORE_PERIOD=$(GRADE_PERIOD) \
		CHECK_TOP_LIMITS=signoff/goslarite_chip_130mhz.limits.toml \
		CHECK_PARTITION_LIMITS=signoff/frame_engine_130mhz.limits.toml \
		CHIP_RTL_FILES="$(addprefix $(GRADE_BUILD)/,$(CHIP_RTL_FILES))"
	$(MAKE) --no-print-directory check-mtbf

grade-pad-ring-room:
	$(MAKE) --no-print-directory rev2-pad-ring-room REV2_PAD_RING_LAYOUT=$(GRADE_BUILD)/final/$(CHIP)

# the grade's bond pads stand where the integration notes' table of release 2.0 puts them
grade-bonding-check:
	$(GRADE_MAKE) rev2-bonding-check

# path classes, flat across both levels, from both grade sign-off runs
.PHONY: grade-path-classes
grade-path-classes:
	CORE_PERIOD=$(GRADE_PERIOD) PATH_CLASSES_ARGS="--top-netlist $(GRADE_SIGNOFF_OUT)/layout/final.v \
		--partition-netlist $(GRADE_FE_SIGNOFF_OUT)/layout/final.v --top-parasitics $(GRADE_SIGNOFF_OUT)/parasitics \
		--partition-parasitics $(GRADE_FE_SIGNOFF_OUT)/parasitics --out $(GRADE_CHECKS_BUILD)/path_classes" \
		sta -no_init -no_splash -exit scripts/path_classes.tcl

# the kit's extra DRC rules on the grade's partition and chip
.PHONY: decks-extra-frame_engine_130mhz decks-extra-goslarite_chip_130mhz
decks-extra-frame_engine_130mhz: $(DECKS_EXTRA_BUILD)/frame_engine_130mhz.toml
	signoff run $< --only decks -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/frame_engine_130mhz_extra_rules

decks-extra-goslarite_chip_130mhz: $(DECKS_EXTRA_BUILD)/goslarite_chip_130mhz.toml
	signoff run $< --only decks -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/goslarite_chip_130mhz_extra_rules

decks-extra: decks-extra-frame_engine_130mhz decks-extra-goslarite_chip_130mhz
