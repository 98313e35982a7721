include tools/checks.mk

CHECKS_BUILD := $(BUILD)/checks
CHECKS_CASES := tests/cases

# the stage whose layouts the checks read: place now, final once both levels are routed
CHECK_STAGE ?= place
CHECK_TOP_DEF ?= $(BUILD)/goslarite_chip/$(CHECK_STAGE)/goslarite_chip.def
CHECK_PARTITION_DEF ?= $(PARTITION_BUILD)/$(CHECK_STAGE)/frame_engine.def
CHECK_PARTITION_LEF ?= $(BUILD)/goslarite_chip/partition/frame_engine.lef
# cells of an outline's own, such as release 2.0's bond pad, whose LEF, Liberty and Verilog model the
# checks read too
CHECK_EXTRA_LEFS ?=
CHECK_EXTRA_LIBS ?=
CHECK_EXTRA_MODELS ?=

.PHONY: checks check-utilization check-utilization-cases check-power check-power-cases check-flat-timing \
	check-flat-timing-placed check-flat-timing-estimated check-clock-report check-clock-report-cases \
	check-setup-margin check-setup-margin-cases \
	check-scan-shift check-scan-shift-partition check-scan-shift-top check-scan-shift-cut \
	check-reset-xcheck check-reset-xcheck-rtl check-reset-xcheck-partition check-reset-xcheck-top \
	check-reset-xcheck-dropped checks-cases

# utilization of the L-shaped core, both levels
check-utilization:
	$(PYTHON) scripts/check_utilization.py --top $(CHECK_TOP_DEF) --partition $(CHECK_PARTITION_DEF) \
		--lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(MACRO_LEF_DIR)/sg13g2_io.lef \
		--lef $(MACRO_LEF_DIR)/bondpad_70x70.lef --lef $(MACRO_LEF_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
		--lef $(MACRO_LEF_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef --lef $(CHECK_PARTITION_LEF) $(addprefix --lef ,$(CHECK_EXTRA_LEFS))

# the hand-made cases: one at the target passes; one just outside the band, one far over it and one
# without a notch fail
UTILIZATION_CASE = $(PYTHON) scripts/check_utilization.py --partition $(CHECKS_CASES)/check_utilization/partition.def \
	--partition-instance u_part --lef $(CHECKS_CASES)/check_utilization/cells.lef --srams 2 --top

check-utilization-cases:
	$(UTILIZATION_CASE) $(CHECKS_CASES)/check_utilization/top.def
	! $(UTILIZATION_CASE) $(CHECKS_CASES)/check_utilization/top_under.def
	! $(UTILIZATION_CASE) $(CHECKS_CASES)/check_utilization/top_over.def
	! $(UTILIZATION_CASE) $(CHECKS_CASES)/check_utilization/top_no_notch.def

# current density of every strap and via, and the IR-drop split, from the sign-off runs of both levels
CHECK_SIGNOFF ?= $(BUILD)/signoff
CHECK_TOP_LIMITS ?= signoff/goslarite_chip.limits.toml
CHECK_PARTITION_LIMITS ?= signoff/frame_engine.limits.toml
POWER_LEFS = --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(MACRO_LEF_DIR)/sg13g2_io.lef \
	--lef $(MACRO_LEF_DIR)/bondpad_70x70.lef --lef $(MACRO_LEF_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	--lef $(MACRO_LEF_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(addprefix --lef ,$(CHECK_EXTRA_LEFS))

check-power:
	$(PYTHON) scripts/check_power.py density --def $(CHECK_SIGNOFF)/frame_engine/layout/final.def $(POWER_LEFS) \
		$(or $(wildcard $(CHECK_SIGNOFF)/frame_engine/ir/*.current.csv),$(CHECK_SIGNOFF)/frame_engine/ir/VDD.current.csv)
	$(PYTHON) scripts/check_power.py density --def $(CHECK_SIGNOFF)/goslarite_chip/layout/final.def $(POWER_LEFS) \
		--lef $(PARTITION_BUILD)/views/frame_engine.lef \
		$(or $(wildcard $(CHECK_SIGNOFF)/goslarite_chip/ir/*.current.csv),$(CHECK_SIGNOFF)/goslarite_chip/ir/VDD.current.csv)
	$(PYTHON) scripts/check_power.py split \
		--top-report $(CHECK_SIGNOFF)/goslarite_chip/report.json --partition-report $(CHECK_SIGNOFF)/frame_engine/report.json \
		--top-limits $(CHECK_TOP_LIMITS) --partition-limits $(CHECK_PARTITION_LIMITS)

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

# flat timing across both levels, each mode and corner: the sign-off runs' final netlists and SPEFs
FLAT_TIMING = sta -no_init -no_splash -exit scripts/flat_timing.tcl

check-flat-timing:
	FLAT_TIMING_ARGS="--top-netlist $(SIGNOFF_CHIP)/layout/final.v --partition-netlist $(SIGNOFF_FE)/layout/final.v \
		--top-parasitics $(SIGNOFF_CHIP)/parasitics --partition-parasitics $(SIGNOFF_FE)/parasitics \
		--out $(CHECKS_BUILD)/flat_timing/final" $(FLAT_TIMING)

# before routing: the placed netlists, written from the top's DEF where its stage writes none, timed
# without parasitics and with ideal clocks, and marked so
FLAT_PLACED := $(CHECKS_BUILD)/flat_timing/placed
FLAT_TOP_LEFS := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF_DIR)/sg13g2_io.lef $(MACRO_LEF_DIR)/bondpad_70x70.lef \
	$(MACRO_LEF_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(CHECK_PARTITION_LEF)
FLAT_TOP_PLACED := $(or $(wildcard $(BUILD)/goslarite_chip/place/goslarite_chip.v),$(FLAT_PLACED)/goslarite_chip.v)

$(FLAT_PLACED)/goslarite_chip.v: $(BUILD)/goslarite_chip/place/goslarite_chip.def scripts/def_netlist.tcl
	mkdir -p $(dir $@)
	NETLIST_LEFS="$(FLAT_TOP_LEFS)" NETLIST_DEF=$< NETLIST_OUT=$@ \
		openroad -no_init -no_splash -threads 4 -exit scripts/def_netlist.tcl > $(FLAT_PLACED)/netlist.log 2>&1

check-flat-timing-placed: $(FLAT_TOP_PLACED)
	FLAT_TIMING_ARGS="--top-netlist $(FLAT_TOP_PLACED) --partition-netlist $(PARTITION_BUILD)/place/frame_engine.v \
		--out $(FLAT_PLACED) --no-parasitics" $(FLAT_TIMING)

# the reading of both SPEFs tried on parasitics estimated from the placed levels; without a clock tree
# its slacks mean nothing
FLAT_ESTIMATED := $(CHECKS_BUILD)/flat_timing/estimated
FLAT_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
estimate_spef = ESTIMATE_LEFS="$(1)" ESTIMATE_LIBS="$(2)" ESTIMATE_DEF=$(3) ESTIMATE_RC=$(RC_FILE) \
	ESTIMATE_OUT=$(FLAT_ESTIMATED)/$(4) ESTIMATE_CORNERS="$(FLAT_CORNERS)" \
	openroad -no_init -no_splash -threads 4 -exit $(CHECKS_CASES)/flat_timing/estimated_parasitics.tcl \
	> $(FLAT_ESTIMATED)/$(4).log 2>&1

FLAT_PARTITION_LEFS := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
FLAT_PARTITION_LIBS := $(CELL_LIB_SLOW) $(MACRO_LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
FLAT_TOP_LIBS := $(CELL_LIB_SLOW) $(MACRO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(MACRO_LIB_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

check-flat-timing-estimated: $(FLAT_TOP_PLACED)
	mkdir -p $(FLAT_ESTIMATED)
	$(call estimate_spef,$(FLAT_PARTITION_LEFS),$(FLAT_PARTITION_LIBS),$(PARTITION_BUILD)/place/frame_engine.def,frame_engine)
	$(call estimate_spef,$(FLAT_TOP_LEFS),$(FLAT_TOP_LIBS),$(BUILD)/goslarite_chip/place/goslarite_chip.def,goslarite_chip)
	FLAT_TIMING_ARGS="--top-netlist $(FLAT_TOP_PLACED) --partition-netlist $(PARTITION_BUILD)/place/frame_engine.v \
		--top-parasitics $(FLAT_ESTIMATED)/goslarite_chip --partition-parasitics $(FLAT_ESTIMATED)/frame_engine \
		--out $(FLAT_ESTIMATED)/run" $(FLAT_TIMING)

# clock arrival spread and insertion delay of every register and macro clock pin: the partition alone,
# then the top with the partition's registers, from the sign-off runs' final netlists and SPEFs
CLOCK_REPORT = sta -no_init -no_splash -exit scripts/clock_report.tcl
SIGNOFF_FE := $(CHECK_SIGNOFF)/frame_engine
SIGNOFF_CHIP := $(CHECK_SIGNOFF)/goslarite_chip

check-clock-report:
	CLOCK_REPORT_ARGS="--netlists $(SIGNOFF_FE)/layout/final.v --parasitics {{} $(SIGNOFF_FE)/parasitics} \
		--out $(CHECKS_BUILD)/clock_report/frame_engine" $(CLOCK_REPORT)
	CLOCK_REPORT_ARGS="--top goslarite_chip --netlists {$(SIGNOFF_FE)/layout/final.v $(SIGNOFF_CHIP)/layout/final.v} \
		--blocks u_frame_engine --parasitics {u_frame_engine $(SIGNOFF_FE)/parasitics {} $(SIGNOFF_CHIP)/parasitics} \
		--sdc constraints/goslarite_chip.sdc --out $(CHECKS_BUILD)/clock_report/goslarite_chip" $(CLOCK_REPORT)

# a balanced hand-made tree passes, and one whose last flop is clocked 2 ns late fails
CLOCK_CASE = CLOCK_REPORT_ARGS="--top tiny --netlists $(CHECKS_CASES)/clock_report/$(1)/tiny.v \
	--parasitics {{} $(CHECKS_CASES)/clock_report/$(1)} --sdc $(CHECKS_CASES)/clock_report/tiny.sdc --modes func \
	--corners slow_1p08V_125C --out $(CHECKS_BUILD)/clock_report/case_$(1)" $(CLOCK_REPORT)

check-clock-report-cases:
	$(call CLOCK_CASE,balanced)
	! $(call CLOCK_CASE,skewed)

# worst edge-triggered setup at the slow corner and hold at the fast corner of each level and mode, from the
# sign-off runs' final netlists and SPEFs; the lockup latches' borrowing hides setup in the sign-off figure
SETUP_MARGIN = sta -no_init -no_splash -exit scripts/setup_margin.tcl

SETUP_MARGIN_LEVELS = {frame_engine $(SIGNOFF_FE)/layout/final.v $(SIGNOFF_FE)/parasitics constraints/frame_engine.sdc {}} \
	{goslarite_chip $(SIGNOFF_CHIP)/layout/final.v $(SIGNOFF_CHIP)/parasitics constraints/goslarite_chip.sdc \
	{slow_1p08V_125C {flow/goslarite_chip/views/bondpad_70x70.lib $(CHECK_EXTRA_LIBS) $(PARTITION_BUILD)/views/frame_engine_slow.lib} \
	fast_1p32V_m40C {flow/goslarite_chip/views/bondpad_70x70.lib $(CHECK_EXTRA_LIBS) $(PARTITION_BUILD)/views/frame_engine_fast.lib}}}

check-setup-margin:
	SETUP_MARGIN_ARGS="--levels {$(SETUP_MARGIN_LEVELS)} --out $(CHECKS_BUILD)/setup_margin/final" $(SETUP_MARGIN)

# a hand-made latch path passes at its period, and fails at a cut period and without its fast SPEF
SETUP_CASES := $(CHECKS_CASES)/setup_margin
SETUP_CASE = SETUP_MARGIN_ARGS="--levels {{tiny $(SETUP_CASES)/tiny.v $(SETUP_CASES)/$(2) $(SETUP_CASES)/$(1) {}}} \
	--modes func --out $(CHECKS_BUILD)/setup_margin/case_$(3)" $(SETUP_MARGIN) > $(CHECKS_BUILD)/setup_margin/case_$(3).log

check-setup-margin-cases:
	mkdir -p $(CHECKS_BUILD)/setup_margin
	$(call SETUP_CASE,tiny.sdc,parasitics,good)
	! $(call SETUP_CASE,tiny_cut.sdc,parasitics,cut)
	grep -q "^FAIL setup margin: worst edge-triggered setup -" $(CHECKS_BUILD)/setup_margin/case_cut.log
	! $(call SETUP_CASE,tiny.sdc,no_fast,no_fast)
	grep -q "^FAIL setup margin: tiny: no file .*fast_1p32V_m40C.spef" $(CHECKS_BUILD)/setup_margin/case_no_fast.log

# scan shift through every chain of a level's netlist, in the order its stitch stage wrote
CHECK_MODELS := $(CHECKS_BUILD)/models
SCAN_BUILD := $(CHECKS_BUILD)/scan_shift
SCAN_PARTITION_NETLIST ?= $(if $(filter final,$(CHECK_STAGE)),$(SIGNOFF_FE)/layout/final.v,$(PARTITION_BUILD)/$(CHECK_STAGE)/frame_engine.v)
SCAN_TOP_NETLIST ?= $(if $(filter final,$(CHECK_STAGE)),$(SIGNOFF_CHIP)/layout/final.v,$(FLAT_TOP_PLACED))

$(CHECK_MODELS)/cells.v: tools/checks.mk
	$(call cell_models,$(CELL_LIB_TYPICAL) $(MACRO_LIB_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib,\
		$(MACRO_LIB_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
		$(MACRO_LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib,$(CHECK_MODELS))

# $(call scan_shift,TOP,NETLISTS,CHAIN FILE,WORK FOLDER), one shell command, so that a bad input can be
# expected to fail as a whole; a level's netlist comes first, then those of its blocks
scan_shift = ( $(PYTHON) scripts/scan_shift_sim.py prepare --top $(1) $(addprefix --netlist ,$(2)) \
		--chains $(3) --out $(4) \
		--cells $(CHECK_MODELS)/cells.v --macros $(CHECK_MODELS)/macros.v --model scripts/cell_models/sg13g2_slgcp_1.v \
		--model scripts/cell_models/bondpad_70x70.v $(addprefix --model ,$(CHECK_EXTRA_MODELS)) && \
	{ $(call two_state_sim,scan_shift_tb,$(4)/files.f,$(4),1,$(4)/shift.log) || \
		{ tail -n 5 $(4)/build.log $(4)/shift.log; echo "FAIL scan shift: the simulation did not build or run"; exit 1; }; } && \
	$(PYTHON) scripts/scan_shift_sim.py judge --out $(4) --log $(4)/shift.log )

check-scan-shift-partition: $(CHECK_MODELS)/cells.v
	$(call scan_shift,frame_engine,$(SCAN_PARTITION_NETLIST),$(PARTITION_BUILD)/stitch/chains.txt,$(SCAN_BUILD)/frame_engine)

# the top's chains run through the partition's segments, whose flops its chain file names INSTANCE/NAME
SCAN_TOP_CHAINS ?= $(BUILD)/goslarite_chip/stitch/chains.txt

check-scan-shift-top: $(CHECK_MODELS)/cells.v $(SCAN_TOP_NETLIST)
	$(call scan_shift,goslarite_chip,$(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST),\
		$(SCAN_TOP_CHAINS),$(SCAN_BUILD)/goslarite_chip)

check-scan-shift: check-scan-shift-partition check-scan-shift-top

# the bad input: a copy of the partition's netlist with one link of chain 1 cut
SCAN_CUT := $(SCAN_BUILD)/frame_engine_cut

check-scan-shift-cut: $(CHECK_MODELS)/cells.v
	mkdir -p $(SCAN_CUT)
	$(PYTHON) $(CHECKS_CASES)/scan_shift_sim/break_chain.py --netlist $(SCAN_PARTITION_NETLIST) \
		--chains $(PARTITION_BUILD)/stitch/chains.txt --chain 1 --out $(SCAN_CUT)/frame_engine.v
	! $(call scan_shift,frame_engine,$(SCAN_CUT)/frame_engine.v,$(PARTITION_BUILD)/stitch/chains.txt,$(SCAN_CUT))

# four-state reset from all-X: rst_n low for its minimum length with the clocks running, and no
# control output unknown in the reset or after it
XCHECK_BUILD := $(CHECKS_BUILD)/reset_xcheck
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_MODELS := $(addprefix --model ,$(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_MODELS)/sg13g2_io/verilog/sg13g2_io.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v) --define FUNCTIONAL --nospecify
CHIP_RTL_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
XCHECK_CHIP = --top goslarite_chip --clock core_clk=$(or $(CORE_PERIOD),8.47) --clock frame_clk=10.0 --reset rst_n --reset-ns 20 \
	--hold msg_ready=1 --hold spi_cs_n=1 --watch frame_ready --watch msg_valid --watch msg_start --watch spi_miso \
	--watch scan_out --watch u_frame_engine.wr_ready --watch u_frame_engine.job_ready --watch u_frame_engine.res_valid
XCHECK_PARTITION = --top frame_engine --clock core_clk=$(or $(CORE_PERIOD),8.47) --reset core_rst_n --reset-ns 20 \
	--watch wr_ready --watch job_ready --watch res_valid

# $(call reset_xcheck,OPTIONS,WORK FOLDER), one shell command
reset_xcheck = ( $(PYTHON) scripts/reset_xcheck.py prepare $(1) $(XCHECK_MODELS) --out $(2) && \
	{ $(call four_state_sim,reset_xcheck_tb,$(2)/files.f,$(2),$(2)/xcheck.log); \
		$(PYTHON) scripts/reset_xcheck.py judge --out $(2) --log $(2)/xcheck.log; } )

check-reset-xcheck-rtl:
	$(call reset_xcheck,$(XCHECK_CHIP) $(addprefix --source ,$(CHIP_RTL_FILES)),$(XCHECK_BUILD)/rtl)

check-reset-xcheck-partition:
	$(call reset_xcheck,$(XCHECK_PARTITION) --source $(SCAN_PARTITION_NETLIST),$(XCHECK_BUILD)/frame_engine)

check-reset-xcheck-top: $(SCAN_TOP_NETLIST)
	$(call reset_xcheck,$(XCHECK_CHIP) --source $(SCAN_TOP_NETLIST) --source $(SCAN_PARTITION_NETLIST) \
		--model scripts/cell_models/bondpad_70x70.v $(addprefix --model ,$(CHECK_EXTRA_MODELS)),$(XCHECK_BUILD)/goslarite_chip)

check-reset-xcheck: check-reset-xcheck-rtl check-reset-xcheck-partition check-reset-xcheck-top

# the bad input: a copy of the RTL whose msg_valid flop has lost its reset
XCHECK_DROPPED := $(XCHECK_BUILD)/dropped

check-reset-xcheck-dropped:
	$(PYTHON) $(CHECKS_CASES)/reset_xcheck/drop_reset.py --rtl rtl --out $(XCHECK_DROPPED)/rtl
	! $(call reset_xcheck,$(XCHECK_CHIP) $(addprefix --source $(XCHECK_DROPPED)/,$(CHIP_RTL_FILES)),$(XCHECK_DROPPED))

# room across each side of the pad ring of release 1.0's ECO chip: seal ring, bond pads and their openings,
# I/O cells and the gap to the core ring; it reads the layout and never rebuilds it
PAD_RING_LAYOUT ?= $(BUILD)/goslarite_chip_eco/final/goslarite_chip
PAD_RING_ROOM = $(PYTHON) scripts/pad_ring_room.py --def $(PAD_RING_LAYOUT).def --gds

.PHONY: pad-ring-room pad-ring-room-no-seal pad-ring-room-short rev2-pad-ring-room pad-ring-room-moved \
	pad-ring-room-unjoined pad-ring-room-gap-short pad-ring-room-cases

pad-ring-room:
	$(PAD_RING_ROOM) $(PAD_RING_LAYOUT).gds

# the bad input: a copy of that GDS without its seal ring
PAD_RING_NO_SEAL := $(CHECKS_BUILD)/pad_ring_room

pad-ring-room-no-seal:
	mkdir -p $(PAD_RING_NO_SEAL)
	$(PYTHON) $(CHECKS_CASES)/pad_ring_room/drop_seal_ring.py --gds $(PAD_RING_LAYOUT).gds --out $(PAD_RING_NO_SEAL)/no_seal.gds
	! $(PAD_RING_ROOM) $(PAD_RING_NO_SEAL)/no_seal.gds 2> $(PAD_RING_NO_SEAL)/no_seal.log
	grep "no seal ring" $(PAD_RING_NO_SEAL)/no_seal.log

# limits from the kit's recommended rules Pad.dR and Pad.d1R; every bond pad must also be joined to its
# I/O cell's pad pin
PAD_RING_LIMITS := --min-seal-um 25 --min-activ-um 11.2
PAD_RING_BUILD := $(CHECKS_BUILD)/pad_ring_room

# release 1.0's layout misses both limits
pad-ring-room-short:
	mkdir -p $(PAD_RING_BUILD)
	! $(PAD_RING_ROOM) $(PAD_RING_LAYOUT).gds $(PAD_RING_LIMITS) > $(PAD_RING_BUILD)/short.txt 2> $(PAD_RING_BUILD)/short.log
	grep "opening to seal ring below the limit of 25.000 um" $(PAD_RING_BUILD)/short.log
	grep "opening to Activ inside the chip below the limit of 11.200 um" $(PAD_RING_BUILD)/short.log

REV2_PAD_RING_LAYOUT ?= $(BUILD)/goslarite_chip_rev2/final/goslarite_chip

rev2-pad-ring-room:
	$(PYTHON) scripts/pad_ring_room.py --def $(REV2_PAD_RING_LAYOUT).def --gds $(REV2_PAD_RING_LAYOUT).gds $(PAD_RING_LIMITS)

# copies of release 1.0's layout with the bond pads 15 um inward and the I/O cells further in, the gap
# bridged on Metal2 to TopMetal2
PAD_RING_MOVED = $(PYTHON) $(CHECKS_CASES)/pad_ring_room/moved_pad_ring.py --gds $(PAD_RING_LAYOUT).gds \
	--def $(PAD_RING_LAYOUT).def --bond-in 15
pad_ring_case = $(PYTHON) scripts/pad_ring_room.py $(PAD_RING_LIMITS) --def $(PAD_RING_BUILD)/$(1).def \
	--gds $(PAD_RING_BUILD)/$(1).gds

# the revision's pad ring: I/O cells 19 um inward, a 4 um gap
pad-ring-room-moved:
	mkdir -p $(PAD_RING_BUILD)
	$(PAD_RING_MOVED) --cell-in 19 --out $(PAD_RING_BUILD)/moved
	$(call pad_ring_case,moved)

# one bond pad without join metal and one whose metal stops 0.5 um short of its I/O cell
pad-ring-room-unjoined:
	mkdir -p $(PAD_RING_BUILD)
	$(PAD_RING_MOVED) --cell-in 19 --unjoined IO_BOND_u_pad_spi_miso.u_cell \
		--short-join IO_BOND_u_pad_scan_out_0.u_cell --out $(PAD_RING_BUILD)/unjoined
	! $(call pad_ring_case,unjoined) > $(PAD_RING_BUILD)/unjoined.txt 2> $(PAD_RING_BUILD)/unjoined.log
	grep "not joined to its I/O cell's pad pin at 2 of 56 bond pads" $(PAD_RING_BUILD)/unjoined.log
	! grep "below the limit" $(PAD_RING_BUILD)/unjoined.log

# a 2 um gap: the openings keep 25.735 um to the seal ring but come 10.14 um from the I/O cells' Activ
pad-ring-room-gap-short:
	mkdir -p $(PAD_RING_BUILD)
	$(PAD_RING_MOVED) --cell-in 17 --out $(PAD_RING_BUILD)/gap_short
	! $(call pad_ring_case,gap_short) > $(PAD_RING_BUILD)/gap_short.txt 2> $(PAD_RING_BUILD)/gap_short.log
	grep "opening to Activ inside the chip below the limit of 11.200 um" $(PAD_RING_BUILD)/gap_short.log
	! grep "seal ring below\|not joined" $(PAD_RING_BUILD)/gap_short.log

pad-ring-room-cases: pad-ring-room-no-seal pad-ring-room-short pad-ring-room-moved pad-ring-room-unjoined \
	pad-ring-room-gap-short

# space beside wide TopMetal2 (the kit's recommended rule TM2.bR), which sign-off's decks don't judge, on the GDS
# beside the top's DEF; a layout before the final stage has none, and the check then fails
CHECK_TOP_GDS ?= $(CHECK_TOP_DEF:.def=.gds)
TM2_SPACE = $(PYTHON) scripts/tm2_space.py
TM2_SPACE_CASES := $(CHECKS_BUILD)/tm2_space_cases

.PHONY: check-tm2-space check-tm2-space-cases
check-tm2-space:
	$(TM2_SPACE) --gds $(CHECK_TOP_GDS) --top goslarite_chip --out $(CHECKS_BUILD)/tm2_space/report.txt

# the generated cases: two wide rails 4 um apart fail with one marker; the same 5 um apart, two rails 5 um wide
# (not wider than 5) 3 um apart, and wide rails 4 um apart over a run of 50 um (not more than 50) pass
check-tm2-space-cases:
	$(PYTHON) $(CHECKS_CASES)/tm2_space/generate.py --out $(TM2_SPACE_CASES)
	! $(TM2_SPACE) --gds $(TM2_SPACE_CASES)/close.gds --top tm2_space > $(TM2_SPACE_CASES)/close.txt
	test "$$(grep -c '^FAIL TM2.bR: space 4.00 um' $(TM2_SPACE_CASES)/close.txt)" = 1
	set -e; for case in apart narrow short; do \
		$(TM2_SPACE) --gds $(TM2_SPACE_CASES)/$$case.gds --top tm2_space > $(TM2_SPACE_CASES)/$$case.txt; done

checks: check-utilization check-power check-flat-timing check-clock-report check-setup-margin check-scan-shift \
	check-reset-xcheck check-tm2-space

# synchronizer MTBF of releases 2.0, 3.0 and 4.0 at 125 C and -40 C, against the sign-off runs' timing; only
# the table's aim_grades (release 4.0) must meet the aim
MTBF = $(PYTHON) scripts/mtbf.py
MTBF_CASES := $(CHECKS_BUILD)/mtbf

.PHONY: check-mtbf check-mtbf-cases
check-mtbf:
	$(MTBF) --check-timing

# the table alone passes, a copy that names a cell the Liberty lacks fails, and a copy that gives release 4.0
# (at both clocks) release 3.0's stage counts and resolution times fails at -40 C alone
check-mtbf-cases:
	mkdir -p $(MTBF_CASES)
	$(MTBF) > $(MTBF_CASES)/good.log
	sed 's/sg13g2_sdfrbpq_1/sg13g2_sdfrbpq_9/g' scripts/mtbf_crossings.toml > $(MTBF_CASES)/bad_cell.toml
	! $(MTBF) --crossings $(MTBF_CASES)/bad_cell.toml > $(MTBF_CASES)/bad_cell.log 2>&1
	grep -q "^FAIL mtbf: .*no cell (sg13g2_sdfrbpq_9)" $(MTBF_CASES)/bad_cell.log
	sed -e '/^at\."release 4\.0/d' \
		-e 's/^at\."release 3\.0" = \(.*\)$$/&\nat."release 4.0" = \1\nat."release 4.0 at 118 MHz" = \1/' \
		scripts/mtbf_crossings.toml > $(MTBF_CASES)/release_3_stages.toml
	test "$$(grep -c '^at\."release 4\.0" = { stages = 3,' $(MTBF_CASES)/release_3_stages.toml)" -eq 5
	! $(MTBF) --crossings $(MTBF_CASES)/release_3_stages.toml > $(MTBF_CASES)/release_3_stages.log 2>&1
	grep -q "^FAIL mtbf: release 4.0, -40 C: chip MTBF .* below the aim" $(MTBF_CASES)/release_3_stages.log
	! grep -q "^FAIL mtbf: release 4.0, 125 C" $(MTBF_CASES)/release_3_stages.log

# the reset release bench on a copy of the reset synchronizer whose first stage is stuck at 1, a mutant that the
# top's bench leaves alive at 7.69 ns: the bench must fail
RESET_MUTANT := $(CHECKS_BUILD)/reset_release_mutant

.PHONY: check-reset-release-mutant
check-reset-release-mutant:
	rm -rf $(RESET_MUTANT) && mkdir -p $(RESET_MUTANT)
	sed "s/stage1 <= 1'b0;/stage1 <= 1'b1;/" rtl/reset_sync.sv > $(RESET_MUTANT)/reset_sync.sv
	! cmp -s rtl/reset_sync.sv $(RESET_MUTANT)/reset_sync.sv
	sed 's|^rtl/reset_sync.sv$$|$(RESET_MUTANT)/reset_sync.sv|' tb/unit/clock_reset.f > $(RESET_MUTANT)/files.f
	grep -q '^$(RESET_MUTANT)/reset_sync.sv$$' $(RESET_MUTANT)/files.f
	verilator --binary --timing --timescale-override 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		--top-module clock_reset_tb -f $(RESET_MUTANT)/files.f -j 4 -Mdir $(RESET_MUTANT)/obj -o clock_reset_tb \
		> $(RESET_MUTANT)/build.log 2>&1
	-$(RESET_MUTANT)/obj/clock_reset_tb +period_ns=7.69 > $(RESET_MUTANT)/run.log 2>&1
	grep -q '^FAIL ' $(RESET_MUTANT)/run.log
	! grep -qE '^[0-9]+ passed, 0 failed$$' $(RESET_MUTANT)/run.log

# the same bench with three stages expected, on release 4.0's reset synchronizer as patched and on two broken
# copies of it: the copy as patched must pass, and each broken copy must fail. The first broken copy resets its
# first stage to 1, which releases as the draw's surviving stuck first stage does, and the second bypasses the
# third stage; both release one edge early
RESET_MUTANT_REV4 := $(CHECKS_BUILD)/reset_release_mutant_rev4
RESET_MUTANT_REV4_CASES := as_patched first_stage_set third_stage_bypassed

# $(call reset_mutant_rev4_run,CASE): build the bench on the case's copy and run it at 7.69 ns
reset_mutant_rev4_run = \
	sed 's|^$(REV4_BUILD)/rtl/reset_sync.sv$$|$(RESET_MUTANT_REV4)/$(1)/reset_sync.sv|' tb/unit/clock_reset_rev4.f \
		> $(RESET_MUTANT_REV4)/$(1)/files.f && \
	grep -q '^$(RESET_MUTANT_REV4)/$(1)/reset_sync.sv$$' $(RESET_MUTANT_REV4)/$(1)/files.f && \
	verilator --binary --timing --timescale-override 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		--top-module clock_reset_tb -f $(RESET_MUTANT_REV4)/$(1)/files.f -j 4 -Mdir $(RESET_MUTANT_REV4)/$(1)/obj \
		-o clock_reset_tb > $(RESET_MUTANT_REV4)/$(1)/build.log 2>&1 && \
	{ $(RESET_MUTANT_REV4)/$(1)/obj/clock_reset_tb +period_ns=7.69 +reset_stages=3 > $(RESET_MUTANT_REV4)/$(1)/run.log \
		2>&1; echo $$? > $(RESET_MUTANT_REV4)/$(1)/status; } && \
	grep -q '^reset synchronizer stages expected: 3$$' $(RESET_MUTANT_REV4)/$(1)/run.log

.PHONY: check-reset-release-mutant-rev4
check-reset-release-mutant-rev4: rev4-rtl
	rm -rf $(RESET_MUTANT_REV4) && mkdir -p $(addprefix $(RESET_MUTANT_REV4)/,$(RESET_MUTANT_REV4_CASES))
	cp $(REV4_BUILD)/rtl/reset_sync.sv $(RESET_MUTANT_REV4)/as_patched/reset_sync.sv
	sed "s/stage1 <= 1'b0;/stage1 <= 1'b1;/" $(REV4_BUILD)/rtl/reset_sync.sv \
		> $(RESET_MUTANT_REV4)/first_stage_set/reset_sync.sv
	test "$$(diff $(REV4_BUILD)/rtl/reset_sync.sv $(RESET_MUTANT_REV4)/first_stage_set/reset_sync.sv | grep -c '^>')" -eq 1
	sed 's/assign released = stage3;/assign released = stage2;/' $(REV4_BUILD)/rtl/reset_sync.sv \
		> $(RESET_MUTANT_REV4)/third_stage_bypassed/reset_sync.sv
	test "$$(diff $(REV4_BUILD)/rtl/reset_sync.sv $(RESET_MUTANT_REV4)/third_stage_bypassed/reset_sync.sv | grep -c '^>')" -eq 1
	$(call reset_mutant_rev4_run,as_patched)
	test "$$(cat $(RESET_MUTANT_REV4)/as_patched/status)" -eq 0
	grep -qE '^[0-9]+ passed, 0 failed$$' $(RESET_MUTANT_REV4)/as_patched/run.log
	! grep -q '^FAIL ' $(RESET_MUTANT_REV4)/as_patched/run.log
	$(call reset_mutant_rev4_run,first_stage_set)
	grep -qE '^FAIL [a-z_]+ released at rising edge 2 after the request ended .*expected 3$$' \
		$(RESET_MUTANT_REV4)/first_stage_set/run.log
	! grep -qE '^[0-9]+ passed, 0 failed$$' $(RESET_MUTANT_REV4)/first_stage_set/run.log
	$(call reset_mutant_rev4_run,third_stage_bypassed)
	grep -qE '^FAIL [a-z_]+ released at rising edge 2 after the request ended .*expected 3$$' \
		$(RESET_MUTANT_REV4)/third_stage_bypassed/run.log
	! grep -qE '^[0-9]+ passed, 0 failed$$' $(RESET_MUTANT_REV4)/third_stage_bypassed/run.log

# release 4.0's bench on the synchronizer models of its tb/sync_random, in which each crossing may resolve one
# edge later than the RTL does, with three seeds and with every crossing late (scripts/run_sync_random.sh)
SYNC_RANDOM_OUT := $(BUILD)/sync_random
SYNC_RANDOM_CASE_SEED := 101
SYNC_RANDOM_CASE_LOG := $(SYNC_RANDOM_OUT)/logs/seed_$(SYNC_RANDOM_CASE_SEED)/test_backpressure_late_nibbles_4.log

.PHONY: rev4-sync-random rev4-sync-random-case
rev4-sync-random: rev4-rtl
	scripts/run_sync_random.sh

# the backpressure run, whose msg_ready moves at random, held to release 3.0's stop promise of 4 nibbles: where
# msg_ready's synchronizer resolves late a fifth nibble follows the fall, so that run must fail on it and on
# nothing else, and the same run held to 5 must pass
rev4-sync-random-case: rev4-rtl
	@mkdir -p $(SYNC_RANDOM_OUT)
	! SYNC_RANDOM_SEEDS=$(SYNC_RANDOM_CASE_SEED) scripts/run_sync_random.sh "+test=backpressure +late_nibbles=4" \
		"+test=backpressure +late_nibbles=5" > $(SYNC_RANDOM_OUT)/case.log 2>&1
	grep -qx '1 passed, 1 failed' $(SYNC_RANDOM_OUT)/case.log
	grep -qE '^seed $(SYNC_RANDOM_CASE_SEED) test=backpressure,late_nibbles=5 .* BENCH PASS$$' $(SYNC_RANDOM_OUT)/case.log
	grep -qE '^ERROR [0-9]+ message link sent 5 nibbles after msg_ready fell$$' $(SYNC_RANDOM_CASE_LOG)
	! grep '^ERROR ' $(SYNC_RANDOM_CASE_LOG) | grep -v ' message link sent 5 nibbles after msg_ready fell$$'

# the SPI register unit bench on release 4.0's register file as patched and on a copy whose STATUS bit 0 reads
# link_in_reset stuck at 0, a mutant that the top's bench leaves alive (no port can see the bit while the link
# logic is in reset): the STATUS field checks must pass on the first and fail on the second. Two checks of
# that bench read CONTROL during a pulse at a 4 ns SCLK, outside the specification's 20 MHz, and fail on the
# register files of releases 3.0 and 4.0, whose SPI requests pass three and four stages (tb/README.rst); this
# target judges the STATUS checks alone
STATUS_MUTANT_REV4 := $(CHECKS_BUILD)/status_mutant_rev4

# $(call status_mutant_rev4_run,CASE): build the unit bench on the case's copy and run it
status_mutant_rev4_run = \
	sed 's|^$(REV4_BUILD)/rtl/spi_regs.sv$$|$(STATUS_MUTANT_REV4)/$(1)/spi_regs.sv|' tb/unit/spi_regs_rev4.f \
		> $(STATUS_MUTANT_REV4)/$(1)/files.f && \
	grep -q '^$(STATUS_MUTANT_REV4)/$(1)/spi_regs.sv$$' $(STATUS_MUTANT_REV4)/$(1)/files.f && \
	verilator --binary --timing --timescale-override 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		--top-module spi_regs_tb -f $(STATUS_MUTANT_REV4)/$(1)/files.f -j 4 -Mdir $(STATUS_MUTANT_REV4)/$(1)/obj \
		-o spi_regs_tb > $(STATUS_MUTANT_REV4)/$(1)/build.log 2>&1 && \
	{ $(STATUS_MUTANT_REV4)/$(1)/obj/spi_regs_tb > $(STATUS_MUTANT_REV4)/$(1)/run.log 2>&1; true; } && \
	grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $(STATUS_MUTANT_REV4)/$(1)/run.log

.PHONY: check-status-mutant-rev4
check-status-mutant-rev4: rev4-rtl
	rm -rf $(STATUS_MUTANT_REV4) && mkdir -p $(STATUS_MUTANT_REV4)/as_patched $(STATUS_MUTANT_REV4)/link_in_reset_0
	cp $(REV4_BUILD)/rtl/spi_regs.sv $(STATUS_MUTANT_REV4)/as_patched/spi_regs.sv
	sed "s/core_in_reset, link_in_reset};/core_in_reset, 1'b0};/" $(REV4_BUILD)/rtl/spi_regs.sv \
		> $(STATUS_MUTANT_REV4)/link_in_reset_0/spi_regs.sv
	test "$$(diff $(REV4_BUILD)/rtl/spi_regs.sv $(STATUS_MUTANT_REV4)/link_in_reset_0/spi_regs.sv | grep -c '^>')" -eq 1
	$(call status_mutant_rev4_run,as_patched)
	! grep -q '^FAIL .*STATUS' $(STATUS_MUTANT_REV4)/as_patched/run.log
	$(call status_mutant_rev4_run,link_in_reset_0)
	grep -q '^FAIL .*STATUS fields: read 0x[0-9a-f]*[02468ace], expected 0x[0-9a-f]*[13579bdf]$$' \
		$(STATUS_MUTANT_REV4)/link_in_reset_0/run.log

# every check on its hand-made or broken inputs: each passes where it should and fails on the bad one
checks-cases: check-utilization-cases check-power-cases check-clock-report-cases check-setup-margin-cases \
	check-scan-shift-cut check-reset-xcheck-dropped check-mtbf-cases check-reset-release-mutant \
	check-reset-release-mutant-rev4 check-status-mutant-rev4 check-tm2-space-cases

# release 2.0's floorplan targets on copies of its placed DEF: the copy as it is passes, and each broken copy
# fails on the targets that it breaks and no others; it reads the placed DEF and never builds it
FLOORPLAN_REV2_DEF ?= $(BUILD)/goslarite_chip_rev2/place/goslarite_chip.def
FLOORPLAN_REV2_BONDING ?= $(BUILD)/goslarite_chip_rev2/floorplan/bonding.csv
FLOORPLAN_REV2_CASES := $(CHECKS_BUILD)/check_floorplan_rev2

# $(call floorplan_rev2_fails,CASE,FAILING LINE AS A REGULAR EXPRESSION,FAILING TARGETS)
floorplan_rev2_fails = ! $(PYTHON) scripts/check_floorplan.py $(FLOORPLAN_REV2_CASES)/$(1).toml \
		> $(FLOORPLAN_REV2_CASES)/$(1).log && \
	grep -qE "^FAIL $(2)" $(FLOORPLAN_REV2_CASES)/$(1).log && \
	test "$$(grep -c '^FAIL' $(FLOORPLAN_REV2_CASES)/$(1).log)" -eq $(3)

.PHONY: check-floorplan-rev2-cases

check-floorplan-rev2-cases:
	$(PYTHON) $(CHECKS_CASES)/check_floorplan_rev2/broken_copies.py --def $(FLOORPLAN_REV2_DEF) \
		--checks flow/goslarite_chip_rev2/floorplan_checks.toml \
		--bonding $(FLOORPLAN_REV2_BONDING) --out $(FLOORPLAN_REV2_CASES)
	$(PYTHON) scripts/check_floorplan.py $(FLOORPLAN_REV2_CASES)/good.toml > $(FLOORPLAN_REV2_CASES)/good.log
	$(call floorplan_rev2_fails,wrong_side,pads on the sides.*u_pad_frame_data_0.u_cell on the east side,1)
	$(call floorplan_rev2_fails,plan_swapped,pads on the sides.*0 off their side.*u_pad_test_mode on the west side,1)
	$(call floorplan_rev2_fails,swapped_order,pads on the sides.*u_pad_frame_clk.u_cell at [0-9.]+ um along the west side,1)
	$(call floorplan_rev2_fails,gapped,pads on the sides.*IO_BOND_u_pad_spi_miso.u_cell 4.000 um off its cell,1)
	$(call floorplan_rev2_fails,port_off,pads on the sides.*no port of msg_clk on TopMetal1 over IO_BOND_u_pad_msg_clk,1)
	$(call floorplan_rev2_fails,tag_moved,lower tag SRAM: .*0 of 2 macros fixed there,3)
	grep -qE "^FAIL channel under the lower tag SRAM: .*pin edge 3.940 um" $(FLOORPLAN_REV2_CASES)/tag_moved.log
	grep -qE "^FAIL tag SRAM halos" $(FLOORPLAN_REV2_CASES)/tag_moved.log
	$(call floorplan_rev2_fails,spare_dropped,spare gates in four groups: 159 spares.*spare_west_leg_sg13g2_xor2_1_3 missing,1)
	$(call floorplan_rev2_fails,wide_rail_via,rail via stacks two cuts wide: .*1 not one row of 2 cuts,1)

# the core reset intake bench (tb/core_reset) on the frozen RTL at 8.47 ns and on release 4.0's copy at 7.69 ns, and
# outside CI on the copies of releases 1.0, 1.1 and 3.0. A write lands at the third core_clk edge after SCLK edge 39
# on the frozen chip and releases 1.0 and 1.1, at the fourth on release 3.0 and at the fifth on release 4.0, whose
# frame_ready also falls one frame_clk cycle later after a core_reset, so its sweep runs on to 40 ns
INTAKE_BUILD := $(BUILD)/intake
INTAKE_CASES := $(CHECKS_CASES)/core_reset
INTAKE_MODELS := $(addprefix $(KIT_MODELS)/,sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	sg13g2_io/verilog/sg13g2_io.v sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v)
INTAKE_BENCH := tb/frame_link_driver.sv tb/msg_link_monitor.sv tb/spi_master.sv tb/core_reset/core_reset_tb.sv
INTAKE_VARIANTS := frozen eco eco2 grade rev4

INTAKE_PATCHES_eco := $(ECO_PATCHES)
INTAKE_PATCHES_eco2 := $(ECO2_PATCHES)
INTAKE_PATCHES_grade := $(GRADE_PATCHES)
INTAKE_PATCHES_rev4 := $(REV4_PATCHES)
INTAKE_ARGS_frozen := +period_ns=8.47 +landing_edge=3
INTAKE_ARGS_eco := +period_ns=8.47 +landing_edge=3
INTAKE_ARGS_eco2 := +period_ns=8.47 +landing_edge=3
INTAKE_ARGS_grade := +period_ns=7.69 +landing_edge=4
INTAKE_ARGS_rev4 := +period_ns=7.69 +landing_edge=5 +offset_last_ns=40

# $(call intake_copy,VARIANT,PATCHES): rtl/ and tb/ copied into the variant's folder and patched
intake_copy = rm -rf $(INTAKE_BUILD)/$(1) && mkdir -p $(INTAKE_BUILD)/$(1) && \
	$(PYTHON) $(ECO_FLOW)/apply_patches.py --out $(INTAKE_BUILD)/$(1) $(2) > $(INTAKE_BUILD)/$(1)/patch.log

# $(call intake_build,VARIANT,RTL FOLDER)
intake_build = mkdir -p $(INTAKE_BUILD)/$(1) && rm -rf $(INTAKE_BUILD)/$(1)/obj && \
	{ verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
		--top-module core_reset_tb -j 4 -Mdir $(INTAKE_BUILD)/$(1)/obj -o core_reset_tb $(INTAKE_MODELS) $(2)/*.sv \
		$(INTAKE_BENCH) > $(INTAKE_BUILD)/$(1)/build.log 2>&1 || { tail -5 $(INTAKE_BUILD)/$(1)/build.log; exit 1; }; }

# $(call intake_run,VARIANT,TEST): the run's log in VARIANT/TEST.log, its exit status the command's
intake_run = $(INTAKE_BUILD)/$(1)/obj/core_reset_tb +test=$(2) $(INTAKE_ARGS_$(1)) > $(INTAKE_BUILD)/$(1)/$(2).log 2>&1

# $(call intake_pass,VARIANT,TEST): exit status 0, the pass line and no error line
intake_pass = { $(call intake_run,$(1),$(2)) || { grep -E '^(ERROR|FAIL)|%Error' $(INTAKE_BUILD)/$(1)/$(2).log | head -20; \
		exit 1; }; } && grep -qx 'PASS $(2)' $(INTAKE_BUILD)/$(1)/$(2).log && \
	! grep -qE '^(ERROR|FAIL)|%Error|%Fatal' $(INTAKE_BUILD)/$(1)/$(2).log && \
	grep -E '^$(2), sender' $(INTAKE_BUILD)/$(1)/$(2).log | sed 's/^/$(1) /' && echo "$(1) $(2): PASS"

.PHONY: core-reset-intake core-reset-intake-releases core-reset-intake-case $(addprefix core-reset-intake-,$(INTAKE_VARIANTS))
$(addprefix core-reset-intake-,$(INTAKE_VARIANTS)): core-reset-intake-%:
	$(if $(INTAKE_PATCHES_$*),$(call intake_copy,$*,$(INTAKE_PATCHES_$*)))
	$(call intake_build,$*,$(if $(INTAKE_PATCHES_$*),$(INTAKE_BUILD)/$*/rtl,rtl))
	@$(call intake_pass,$*,contended)
	@$(call intake_pass,$*,phases)

core-reset-intake: core-reset-intake-frozen core-reset-intake-rev4

core-reset-intake-releases: core-reset-intake-eco core-reset-intake-eco2 core-reset-intake-grade

# the bench on a copy of the frozen RTL whose ingress pops the input FIFO while it is held in core reset: the
# contended case and every trial of the sweep must lose the burst, with no message, no BURSTS count and no
# CUT_BURSTS count
INTAKE_UNMENDED := $(INTAKE_BUILD)/unmended
INTAKE_ARGS_unmended := $(INTAKE_ARGS_frozen)

core-reset-intake-case:
	$(call intake_copy,unmended,$(INTAKE_CASES)/unmended_intake.patch)
	! cmp -s rtl/ingress.sv $(INTAKE_UNMENDED)/rtl/ingress.sv
	$(call intake_build,unmended,$(INTAKE_UNMENDED)/rtl)
	! $(call intake_run,unmended,contended)
	grep -qE '^FAIL contended with [0-9]+ errors$$' $(INTAKE_UNMENDED)/contended.log
	test "$$(grep -cE '^ERROR [0-9]+ contended, sender [28] cycles: message 0 missing, expected slot 30 ' \
		$(INTAKE_UNMENDED)/contended.log)" -eq 2
	test "$$(grep -cE '^ERROR [0-9]+ contended, sender [28] cycles: BURSTS is 1, expected 2$$' \
		$(INTAKE_UNMENDED)/contended.log)" -eq 2
	! grep -qE 'CUT_BURSTS|watchdog' $(INTAKE_UNMENDED)/contended.log
	! $(call intake_run,unmended,phases)
	grep -qE '^FAIL phases with [0-9]+ errors$$' $(INTAKE_UNMENDED)/phases.log
	test "$$(grep -cE '^phases, sender [28] cycles: [1-9][0-9]* trials, 0 taken whole,' $(INTAKE_UNMENDED)/phases.log)" -eq 2
	! grep -qE 'CUT_BURSTS|watchdog' $(INTAKE_UNMENDED)/phases.log
	grep -E '^ERROR' $(INTAKE_UNMENDED)/contended.log | head -5
