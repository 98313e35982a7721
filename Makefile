PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
BUILD := build

comma := ,
space := $(subst ,, )

IHP := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(IHP)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(IHP)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW := $(IHP)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_TYPICAL := $(IHP)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_FAST := $(IHP)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM := $(IHP)/sg13g2_sram
RC_FILE := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# pads and the bus keeper never serve as logic
DONT_USE := sg13g2_IOPad* sg13g2_sighold
CLOCK_GATE_CELLS := sg13g2_slgcp_1

.DELETE_ON_ERROR:
.PHONY: all ci-flow
all: ci-flow

include tools/tools.mk
include flow/frame_engine/rules.mk

ci-flow: ci-frame_engine
