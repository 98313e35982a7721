PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
export PDK_ROOT FLOW_HOME
BUILD := build
# the partition that a top level is built on; the 130 MHz grade sets its own
PARTITION_BUILD ?= $(BUILD)/frame_engine

comma := ,
space := $(subst ,, )

# the kit's views as the flow's platform folder holds them, which sign-off reads too
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_TYPICAL := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_FAST := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_LEF_DIR := $(PLATFORM)/lef
MACRO_LIB_DIR := $(PLATFORM)/lib
RC_FILE := $(PLATFORM)/setRC.tcl

# pads and the bus keeper never serve as logic
DONT_USE := sg13g2_IOPad* sg13g2_sighold
CLOCK_GATE_CELLS := sg13g2_slgcp_1

.DELETE_ON_ERROR:
.PHONY: all ci-flow
all: ci-flow

include tools/tools.mk
include flow/frame_engine/rules.mk
include flow/goslarite_chip/rules.mk
include flow/goslarite_chip_eco/rules.mk
include flow/goslarite_chip_eco2/rules.mk
include flow/goslarite_chip_rev2/rules.mk
include flow/grade_130mhz/rules.mk
include flow/goslarite_chip_rev4/rules.mk
include scripts/rules.mk
include flow/handoff/rules.mk

ci-flow: ci-frame_engine

# the project's tests, as continuous integration runs them
.PHONY: test bench unit model-test
test:
	scripts/test.sh

bench:
	scripts/run_bench.sh

unit:
	scripts/run_unit.sh

model-test:
	$(PYTHON) model/test_model.py
