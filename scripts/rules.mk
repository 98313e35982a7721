CHECKS_BUILD := $(BUILD)/checks
CHECKS_CASES := tests/cases

# the stage whose layouts the checks read: place now, final once both levels are routed
CHECK_STAGE ?= place
CHECK_TOP_DEF ?= $(BUILD)/goslarite_chip/$(CHECK_STAGE)/goslarite_chip.def
CHECK_PARTITION_DEF ?= $(BUILD)/frame_engine/$(CHECK_STAGE)/frame_engine.def
CHECK_PARTITION_LEF ?= $(BUILD)/goslarite_chip/partition/frame_engine.lef

.PHONY: checks check-utilization check-utilization-cases check-power check-power-cases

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

# current density of every strap and via, and the IR-drop split, from the sign-off runs of both levels
CHECK_SIGNOFF ?= $(BUILD)/signoff
POWER_LEFS := --lef $(TECH_LEF) --lef $(MACRO_LEF_DIR)/sg13g2_io.lef \
	--lef $(MACRO_LEF_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef --lef $(MACRO_LEF_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

check-power:
	$(PYTHON) scripts/check_power.py density --def $(BUILD)/frame_engine/final/frame_engine.def $(POWER_LEFS) \
		$(or $(wildcard $(CHECK_SIGNOFF)/frame_engine/ir/*.current.csv),$(CHECK_SIGNOFF)/frame_engine/ir/VDD.current.csv)
	$(PYTHON) scripts/check_power.py density --def $(BUILD)/goslarite_chip/final/goslarite_chip.def $(POWER_LEFS) \
		--lef $(BUILD)/frame_engine/views/frame_engine.lef \
		$(or $(wildcard $(CHECK_SIGNOFF)/goslarite_chip/ir/*.current.csv),$(CHECK_SIGNOFF)/goslarite_chip/ir/VDD.current.csv)
	$(PYTHON) scripts/check_power.py split \
		--top-report $(CHECK_SIGNOFF)/goslarite_chip/report.json --partition-report $(CHECK_SIGNOFF)/frame_engine/report.json \
		--top-limits signoff/goslarite_chip.limits.toml --partition-limits signoff/frame_engine.limits.toml

# the hand-made grid: within every limit, one strap over its limit, one segment on no wire, and drops that add to 3.2 %
POWER_CASES := $(CHECKS_CASES)/check_power
POWER_CASE = $(PYTHON) scripts/check_power.py density --def $(POWER_CASES)/grid.def --lef $(TECH_LEF) --lef $(POWER_CASES)/block.lef
SPLIT_CASE = $(PYTHON) scripts/check_power.py split --top-report $(POWER_CASES)/top_report.json \
	--top-limits signoff/goslarite_chip.limits.toml --partition-limits signoff/frame_engine.limits.toml --partition-report

check-power-cases:
	$(POWER_CASE) $(POWER_CASES)/good/VDD.current.csv
	! $(POWER_CASE) $(POWER_CASES)/over/VDD.current.csv
	! $(POWER_CASE) $(POWER_CASES)/stray/VDD.current.csv
	$(SPLIT_CASE) $(POWER_CASES)/partition_report.json
	! $(SPLIT_CASE) $(POWER_CASES)/partition_report_over.json

checks: check-utilization check-power
