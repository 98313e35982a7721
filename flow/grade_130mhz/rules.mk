# the 130 MHz grade: release 2.0's function and floorplan with the core clock at 7.69 ns, the partition and
# the top each in a build folder of its own; grade-fe-STAGE runs the partition's fe-STAGE there, and
# grade-STAGE release 2.0's rev2-STAGE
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

GRADE_FE_STAGES := synth floorplan scan grid global-place stitch place equivalence check-floorplan cts repair \
	global-route antenna route fill final views signoff image
.PHONY: $(addprefix grade-fe-,$(GRADE_FE_STAGES))
$(foreach stage,$(GRADE_FE_STAGES),$(eval grade-fe-$(stage): ; $$(GRADE_FE_MAKE) fe-$(stage)))

# configurations and design files, generated from the partition's and release 2.0's; grade-config-check fails
# where a committed copy is out of step
GRADE_CONFIG_RUN = $(PYTHON) $(GRADE_FLOW)/grade_config.py --period $(GRADE_PERIOD)
GRADE_GENERATE = \
	$(GRADE_CONFIG_RUN) --base designs/frame_engine.json --out designs/frame_engine_130mhz.json \
		--flow-config $(GRADE_FLOW)/rules.mk $(1) && \
	$(GRADE_CONFIG_RUN) --base designs/goslarite_chip_eco2.json --out designs/goslarite_chip_130mhz.json \
		--flow-config $(GRADE_FLOW)/rules.mk $(1) && \
	$(GRADE_CONFIG_RUN) --base signoff/frame_engine.toml --out $(GRADE_FE_CONFIG) \
		--limits signoff/frame_engine_130mhz.limits.toml --header $(GRADE_FLOW)/header_frame_engine.txt \
		--move designs/frame_engine.json=designs/frame_engine_130mhz.json \
		--move build/frame_engine/=build/frame_engine_130mhz/ $(1) && \
	$(GRADE_CONFIG_RUN) --base signoff/$(REV2).toml --out $(GRADE_CONFIG) \
		--limits signoff/goslarite_chip_130mhz.limits.toml --header $(GRADE_FLOW)/header_chip.txt \
		--move designs/goslarite_chip_eco2.json=designs/goslarite_chip_130mhz.json \
		--move build/$(REV2)/=build/goslarite_chip_130mhz/ --move build/frame_engine/=build/frame_engine_130mhz/ $(1)

.PHONY: grade-config grade-config-check
grade-config:
	$(call GRADE_GENERATE,)

grade-config-check:
	$(call GRADE_GENERATE,--check)
