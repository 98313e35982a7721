HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# parasitics: the kit's calibrated extraction rules are nominal only, so the slow and fast corners scale
# the capacitance by the same factors as sign-off
HANDOFF_RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
HANDOFF_CAP_SCALE_slow := 1.12
HANDOFF_CAP_SCALE_typical := 1
HANDOFF_CAP_SCALE_fast := 0.88

# libraries of each corner for the timing views of the top, the partition by its own views
HANDOFF_PARTITION_VIEWS := $(PARTITION_BUILD)/views
HANDOFF_CHIP_LIBS_slow := $(CELL_LIB_SLOW) $(MACRO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(MACRO_LIB_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
HANDOFF_CHIP_LIBS_typical := $(CELL_LIB_TYPICAL) $(MACRO_LIB_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(MACRO_LIB_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
HANDOFF_CHIP_LIBS_fast := $(CELL_LIB_FAST) $(MACRO_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(MACRO_LIB_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
handoff_chip_libs = $(HANDOFF_CHIP_LIBS_$(1)) flow/goslarite_chip/views/bondpad_70x70.lib \
	$(or $(2),$(HANDOFF_PARTITION_VIEWS))/frame_engine_$(1).lib

# $(call handoff_layout,LEVEL,SCRIPT,LOG NAME,ENVIRONMENT)
handoff_layout = mkdir -p $(HANDOFF)/$(1)/logs && $(4) $(call layout,$(2),$(HANDOFF)/$(1)/logs/$(3).log) || \
	{ tail -20 $(HANDOFF)/$(1)/logs/$(3).log; exit 1; }

# the routed databases are the flow's or the ECO's and are never rebuilt from here: each level's views
# follow a stamp of the files that they come from, and a level without them fails plainly
# $(call handoff_inputs,LEVEL,FILES,WHAT TO RUN FIRST)
handoff_inputs = for file in $(2); do test -f $$file || { echo "$(1): no $$file; $(3) first"; exit 1; }; done && \
	$(PYTHON) flow/common/stamp.py $(HANDOFF)/$(1)/inputs.sha $(2)

.PHONY: handoff handoff-frame_engine handoff-goslarite_chip handoff-goslarite_chip_eco handoff-goslarite_chip_eco2 \
	handoff-goslarite_chip_rev2

# partition: its abstract and timing views are those that the top is built and signed off with, and
# must be newer than its routed database
HANDOFF_FE := $(HANDOFF)/frame_engine
HANDOFF_FE_FINAL := $(PARTITION_BUILD)/final
HANDOFF_FE_VIEWS := $(HANDOFF_PARTITION_VIEWS)/frame_engine.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARTITION_VIEWS)/frame_engine_$(corner).lib)
HANDOFF_FE_INPUTS := $(addprefix $(HANDOFF_FE_FINAL)/frame_engine,.odb .gds .v _func.sdc _shift.sdc) $(HANDOFF_FE_VIEWS)

$(HANDOFF_FE)/inputs.sha: FORCE
	@mkdir -p $(dir $@)
	@$(call handoff_inputs,frame_engine,$(HANDOFF_FE_INPUTS),make signoff-frame_engine)
	@for view in $(HANDOFF_FE_VIEWS); do test $$view -nt $(HANDOFF_FE_FINAL)/frame_engine.odb || \
		{ echo "frame_engine: $$view is older than the routed database; make fe-views first"; exit 1; }; done

$(HANDOFF_FE)/frame_engine.gds $(HANDOFF_FE)/frame_engine.v $(HANDOFF_FE)/frame_engine_func.sdc \
		$(HANDOFF_FE)/frame_engine_shift.sdc: $(HANDOFF_FE)/%: $(HANDOFF_FE)/inputs.sha
	cp $(HANDOFF_FE_FINAL)/$* $@

$(HANDOFF_FE)/frame_engine.lef: $(HANDOFF_FE)/inputs.sha
	cp $(HANDOFF_PARTITION_VIEWS)/frame_engine.lef $@

$(HANDOFF_FE)/frame_engine_%.lib: $(HANDOFF_FE)/inputs.sha
	cp $(HANDOFF_PARTITION_VIEWS)/frame_engine_$*.lib $@

$(HANDOFF_FE)/frame_engine_%.spef: $(HANDOFF_FE)/inputs.sha flow/handoff/extract.tcl
	$(call handoff_layout,frame_engine,flow/handoff/extract.tcl,spef_$*,HANDOFF_DB=$(HANDOFF_FE_FINAL)/frame_engine.odb \
		HANDOFF_RULES=$(HANDOFF_RCX_RULES) HANDOFF_CAP_SCALE=$(HANDOFF_CAP_SCALE_$*) HANDOFF_SPEF=$@)

HANDOFF_FE_FILES := $(addprefix $(HANDOFF_FE)/frame_engine,.gds .lef .v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

handoff-frame_engine: $(HANDOFF_FE_FILES)

# the top and the ECO chip: the GDS with seal ring and fill, the routed netlist with scan and the
# constraints of each mode as the flow writes them, and the abstract, parasitics and timing views from
# the routed database; $(call handoff_chip,LEVEL,BUILD FOLDER,WHAT TO RUN FIRST[,PARTITION VIEWS])
define handoff_chip
HANDOFF_$(1)_FINAL := $(2)/final
HANDOFF_$(1)_VIEWS := $(or $(4),$(HANDOFF_PARTITION_VIEWS))
HANDOFF_$(1)_INPUTS := $$(addprefix $(2)/final/goslarite_chip,.odb .gds .v _func.sdc _shift.sdc) \
	$$(foreach corner,$$(HANDOFF_CORNERS),$$(HANDOFF_$(1)_VIEWS)/frame_engine_$$(corner).lib)

$$(HANDOFF)/$(1)/inputs.sha: FORCE
	@mkdir -p $$(dir $$@)
	@$$(call handoff_inputs,$(1),$$(HANDOFF_$(1)_INPUTS),$(3))

$$(addprefix $$(HANDOFF)/$(1)/goslarite_chip,.gds .v _func.sdc _shift.sdc): $$(HANDOFF)/$(1)/%: $$(HANDOFF)/$(1)/inputs.sha
	cp $(2)/final/$$* $$@

$$(HANDOFF)/$(1)/goslarite_chip_%.spef: $$(HANDOFF)/$(1)/inputs.sha flow/handoff/extract.tcl
	$$(call handoff_layout,$(1),flow/handoff/extract.tcl,spef_$$*,HANDOFF_DB=$(2)/final/goslarite_chip.odb \
		HANDOFF_RULES=$$(HANDOFF_RCX_RULES) HANDOFF_CAP_SCALE=$$(HANDOFF_CAP_SCALE_$$*) HANDOFF_SPEF=$$@)

$$(HANDOFF)/$(1)/goslarite_chip.lef: $$(HANDOFF)/$(1)/inputs.sha flow/handoff/views.tcl
	$$(call handoff_layout,$(1),flow/handoff/views.tcl,lef,HANDOFF_DB=$(2)/final/goslarite_chip.odb \
		HANDOFF_LIBS="$$(call handoff_chip_libs,slow,$$(HANDOFF_$(1)_VIEWS))" HANDOFF_VIEW=lef HANDOFF_OUT=$$@)

# a timing view of each corner on that corner's parasitics, in functional mode
$$(HANDOFF)/$(1)/goslarite_chip_%.lib: $$(HANDOFF)/$(1)/goslarite_chip_%.spef $$(HANDOFF)/$(1)/inputs.sha flow/handoff/views.tcl
	$$(call handoff_layout,$(1),flow/handoff/views.tcl,lib_$$*,HANDOFF_DB=$(2)/final/goslarite_chip.odb \
		HANDOFF_LIBS="$$(call handoff_chip_libs,$$*,$$(HANDOFF_$(1)_VIEWS))" HANDOFF_VIEW=$$* \
		HANDOFF_SDC=$(2)/final/goslarite_chip_func.sdc \
		HANDOFF_SPEF=$$< HANDOFF_WORK=$$(HANDOFF)/$(1)/logs HANDOFF_OUT=$$@)

handoff-$(1): $$(addprefix $$(HANDOFF)/$(1)/goslarite_chip,.gds .lef .v \
	$$(foreach corner,$$(HANDOFF_CORNERS),_$$(corner).lib _$$(corner).spef) $$(foreach mode,$$(HANDOFF_MODES),_$$(mode).sdc))
endef

$(eval $(call handoff_chip,goslarite_chip,$(BUILD)/goslarite_chip,make chip-final))
# the ECO chip's routed database keeps the top's file names
HANDOFF_ECO_BUILD ?= $(BUILD)/goslarite_chip_eco
$(eval $(call handoff_chip,goslarite_chip_eco,$(HANDOFF_ECO_BUILD),make eco-final))

# the release 1.1 chip, from its own routed database
HANDOFF_ECO2_BUILD ?= $(BUILD)/goslarite_chip_eco2
$(eval $(call handoff_chip,goslarite_chip_eco2,$(HANDOFF_ECO2_BUILD),make eco2-final))

# the release 2.0 chip, from its own routed database
HANDOFF_REV2_BUILD ?= $(BUILD)/goslarite_chip_rev2
$(eval $(call handoff_chip,goslarite_chip_rev2,$(HANDOFF_REV2_BUILD),make rev2-final))

# the 130 MHz grade: its partition's views by the partition's rules from the grade's folder, and its chip on
# them; each timing view reads the constraints that the grade's flow wrote, at 7.69 ns
.PHONY: handoff-frame_engine_130mhz handoff-goslarite_chip_130mhz
handoff-frame_engine_130mhz:
	$(MAKE) --no-print-directory handoff-frame_engine PARTITION_BUILD=$(GRADE_FE_BUILD) HANDOFF_FE=$(HANDOFF)/frame_engine_130mhz

$(eval $(call handoff_chip,goslarite_chip_130mhz,$(GRADE_BUILD),make grade-final,$(GRADE_FE_BUILD)/views))

# release 4.0: its chip on the grade partition's views, at 7.69 ns like the grade's
$(eval $(call handoff_chip,goslarite_chip_rev4,$(REV4_BUILD),make rev4-final,$(GRADE_FE_BUILD)/views))

handoff: handoff-frame_engine handoff-goslarite_chip handoff-goslarite_chip_eco handoff-goslarite_chip_eco2 \
	handoff-goslarite_chip_rev2 handoff-frame_engine_130mhz handoff-goslarite_chip_130mhz handoff-goslarite_chip_rev4
