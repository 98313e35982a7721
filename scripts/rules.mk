CHECKS_BUILD := $(BUILD)/checks
CHECKS_CASES := tests/cases

# the stage whose layouts the checks read: place now, final once both levels are routed
CHECK_STAGE ?= place
CHECK_TOP_DEF ?= $(BUILD)/goslarite_chip/$(CHECK_STAGE)/goslarite_chip.def
CHECK_PARTITION_DEF ?= $(BUILD)/frame_engine/$(CHECK_STAGE)/frame_engine.def
CHECK_PARTITION_LEF ?= $(BUILD)/goslarite_chip/partition/frame_engine.lef

.PHONY: checks check-utilization check-utilization-cases

# utilization of the L-shaped core, both levels
check-utilization:
	$(PYTHON) scripts/check_utilization.py --top $(CHECK_TOP_DEF) --partition $(CHECK_PARTITION_DEF) \
		--lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(MACRO_LEF_DIR)/sg13g2_io.lef \
		--lef $(MACRO_LEF_DIR)/bondpad_70x70.lef --lef $(MACRO_LEF_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
		--lef $(MACRO_LEF_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef --lef $(CHECK_PARTITION_LEF)

# the hand-made cases: one at the target passes, one over it and one without a notch fail
UTILIZATION_CASE = $(PYTHON) scripts/check_utilization.py --partition $(CHECKS_CASES)/check_utilization/partition.def \
	--partition-instance u_part --lef $(CHECKS_CASES)/check_utilization/cells.lef --srams 2 --top

check-utilization-cases:
	$(UTILIZATION_CASE) $(CHECKS_CASES)/check_utilization/top.def
	! $(UTILIZATION_CASE) $(CHECKS_CASES)/check_utilization/top_over.def
	! $(UTILIZATION_CASE) $(CHECKS_CASES)/check_utilization/top_no_notch.def

checks: check-utilization
