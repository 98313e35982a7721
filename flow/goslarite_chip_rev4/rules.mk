REV4 := goslarite_chip_rev4
REV4_BUILD := $(BUILD)/$(REV4)
REV4_FLOW := flow/$(REV4)
REV4_CONFIG := signoff/$(REV4).toml
REV4_DESIGN := designs/$(REV4).json
REV4_SIGNOFF_OUT ?= $(BUILD)/signoff/$(REV4)

# release 4.0: the grade's RTL with one more patch (eco/release-4.0) on the same copy of rtl/ and tb/, laid out by
# release 2.0's stages on the grade's floorplan and on the grade's partition as built; each synchronizer's stages
# stand together from global placement on (doc/plan.rst, release 4.0)
REV4_PATCHES := $(GRADE_PATCHES) $(sort $(wildcard eco/release-4.0/*.patch))
REV4_STAMPS := $(REV4_BUILD)/stamps

$(REV4_STAMPS)/rtl.sha: FORCE
	@$(PYTHON) flow/common/stamp.py $@ $(wildcard rtl/*.sv tb/*.sv) $(REV4_PATCHES) $(ECO_FLOW)/apply_patches.py \
		$(REV4_DESIGN) --setting="$(REV4_PATCHES)"

$(REV4_BUILD)/applied.json: $(REV4_STAMPS)/rtl.sha
	$(PYTHON) $(ECO_FLOW)/apply_patches.py --out $(REV4_BUILD) --design $(REV4_DESIGN) $(REV4_PATCHES)

.PHONY: rev4-rtl
rev4-rtl: $(REV4_BUILD)/applied.json

# the release's own checks ride on runs of the same subject, since the sign-off takes twelve runs at most: msg_stop
# after backpressure, reset_edges after resets and spi_windows after registers (eco/release-4.0/README.rst)
REV4_PLUSARGS := --move 'backpressure"=backpressure +also=msg_stop"' --move 'resets"=resets +also=reset_edges"' \
	--move 'registers"=registers +also=spi_windows"'

# the configuration and design file, generated from the grade's; rev4-config-check fails where a committed copy
# is out of step. The grade's third-stage crossing gives way to the release's own (crossings.toml)
REV4_GENERATE = \
	$(GRADE_CONFIG_RUN) --base $(GRADE_DESIGN) --out $(REV4_DESIGN) --flow-config $(REV4_FLOW)/rules.mk \
		--move build/goslarite_chip_130mhz/=build/$(REV4)/ --writer "make rev4-config" $(REV4_PLUSARGS) $(1) && \
	$(GRADE_CONFIG_RUN) --base $(GRADE_CONFIG) --out $(REV4_CONFIG) \
		--limits signoff/goslarite_chip_130mhz.limits.toml --header $(REV4_FLOW)/header_chip.txt \
		--move designs/goslarite_chip_130mhz.json=designs/$(REV4).json \
		--move build/goslarite_chip_130mhz/=build/$(REV4)/ \
		--move u_clock_reset.u_core_reset_sync.stage2=u_clock_reset.u_core_reset_sync.g_third.stage3 \
		--move "its own two-flop reset synchronizer=its own three-flop reset synchronizer" \
		--move "each taken by a two-flop synchronizer=each taken by a four-flop synchronizer" --drop 'stages = 3' --append $(REV4_FLOW)/crossings.toml --writer "make rev4-config" $(1)

.PHONY: rev4-config rev4-config-check
rev4-config:
	$(call REV4_GENERATE,)

rev4-config-check:
	$(call REV4_GENERATE,--check)

# top: release 2.0's stages in the release's folder, on the grade's partition and the release's RTL, keeping the
# grade's incremental global route; the partition's clock pin takes one delay buffer more than the tree stage's
# estimate finds best, since that estimate read the flat spread 0.07 to 0.08 ns low against sign-off on release 2.0,
# the grade and release 4.0's first layout, and one more buffer was the best on the sign-off timing of each (run
# rev4-02)
REV4_FLOORPLAN_CHECKS := $(REV4_BUILD)/floorplan_checks.toml
REV4_MAKE = $(MAKE) --no-print-directory REV2_BUILD=$(REV4_BUILD) PARTITION_BUILD=$(GRADE_FE_BUILD) \
	CORE_PERIOD=$(GRADE_PERIOD) REV2_SIGNOFF_OUT=$(REV4_SIGNOFF_OUT) REV2_FLOORPLAN_CHECKS=$(REV4_FLOORPLAN_CHECKS) \
	REV2_GLOBAL_ROUTE_AGAIN=0 REV2_SOURCE=$(REV4_BUILD) CHIP_GLOBAL_PLACE_ENV=SYNC_STAGES_TOGETHER=1 \
	REV2_CTS_EXTRA=PARTITION_CLOCK_EXTRA_DELAYS=1
.PHONY: $(addprefix rev4-,$(REV2_STAGES))
$(foreach stage,$(REV2_STAGES),$(eval rev4-$(stage): $(REV4_FLOORPLAN_CHECKS) ; $$(REV4_MAKE) rev2-$(stage)))

# release 2.0's floorplan targets, read from the release's folder
$(REV4_FLOORPLAN_CHECKS): $(REV2_FLOW)/floorplan_checks.toml
	@mkdir -p $(dir $@)
	sed -e 's|build/$(REV2)/|build/$(REV4)/|g' \
		-e 's|^limits = "signoff/goslarite_chip.limits.toml"|limits = "signoff/goslarite_chip_130mhz.limits.toml"|' $< > $@
	! grep -q 'build/$(REV2)/\|limits = "signoff/goslarite_chip.limits.toml"' $@

# the release keeps release 2.0's feed points: its grid must give the lines that its configuration holds
REV4_SOURCES := $(REV4_BUILD)/grid/power_sources.txt
.PHONY: rev4-sources-check rev4-signoff rev4-early
rev4-sources-check: rev4-grid
	$(PYTHON) $(REV2_FLOW)/power_sources.py --def $(REV4_BUILD)/grid/$(CHIP).def > $(REV4_SOURCES)
	@for line in $$(grep '^sources\.' $(REV4_SOURCES) | tr ' ' '~'); do \
		grep -qxF "$$(echo $$line | tr '~' ' ')" $(REV4_CONFIG) || \
			{ echo "$(REV4_CONFIG) lacks the feed points of the release's grid: $$line"; exit 1; }; \
	done

rev4-signoff: rev4-final rev4-sources-check rev4-config-check
	signoff run $(REV4_CONFIG) -j $(SIGNOFF_JOBS) --out $(REV4_SIGNOFF_OUT)

rev4-early: rev4-global-place
	signoff run $(REV4_CONFIG) --early $(REV4_BUILD)/global_place/$(CHIP).def --out $(BUILD)/signoff/$(REV4)_early

# the own checks on the release 4.0 chip, from the grade partition's and the release's sign-off runs
REV4_CHECKS_BUILD := $(BUILD)/checks_rev4
REV4_CHECK_SIGNOFF := $(REV4_CHECKS_BUILD)/signoff

.PHONY: rev4-checks rev4-pad-ring-room rev4-bonding-check
rev4-checks: $(REV4_BUILD)/applied.json
	mkdir -p $(REV4_CHECK_SIGNOFF)
	ln -sfn $(abspath $(GRADE_FE_SIGNOFF_OUT)) $(REV4_CHECK_SIGNOFF)/frame_engine
	ln -sfn $(abspath $(REV4_SIGNOFF_OUT)) $(REV4_CHECK_SIGNOFF)/goslarite_chip
	$(MAKE) --no-print-directory -k checks CHECK_STAGE=final CHECK_SIGNOFF=$(REV4_CHECK_SIGNOFF) \
		CHECKS_BUILD=$(REV4_CHECKS_BUILD) CHECK_TOP_DEF=$(REV4_BUILD)/final/$(CHIP).def \
		CHECK_PARTITION_LEF=$(REV4_BUILD)/partition/frame_engine.lef SCAN_TOP_CHAINS=$(REV4_BUILD)/stitch/chains.txt \
		CHECK_EXTRA_LEFS=$(REV4_BUILD)/bondpad/bondpad_70x74.lef CHECK_EXTRA_LIBS=$(REV2_FLOW)/views/bondpad_70x74.lib \
		CHECK_EXTRA_MODELS=$(REV2_FLOW)/views/bondpad_70x74.v PARTITION_BUILD=$(GRADE_FE_BUILD) CORE_PERIOD=$(GRADE_PERIOD) \
		CHECK_TOP_LIMITS=signoff/goslarite_chip_130mhz.limits.toml \
		CHECK_PARTITION_LIMITS=signoff/frame_engine_130mhz.limits.toml \
		CHIP_RTL_FILES="$(addprefix $(REV4_BUILD)/,$(CHIP_RTL_FILES))"
	$(MAKE) --no-print-directory check-mtbf
	$(MAKE) --no-print-directory rev4-msg-stop rev4-msg-stop-case

rev4-pad-ring-room:
	$(MAKE) --no-print-directory rev2-pad-ring-room REV2_PAD_RING_LAYOUT=$(REV4_BUILD)/final/$(CHIP)

# the release's bond pads stand where the integration notes' table of release 2.0 puts them
rev4-bonding-check:
	$(REV4_MAKE) rev2-bonding-check

# path classes, flat across both levels, from the grade partition's and the release's sign-off runs
.PHONY: rev4-path-classes
rev4-path-classes:
	CORE_PERIOD=$(GRADE_PERIOD) PATH_CLASSES_ARGS="--top-netlist $(REV4_SIGNOFF_OUT)/layout/final.v \
		--partition-netlist $(GRADE_FE_SIGNOFF_OUT)/layout/final.v --top-parasitics $(REV4_SIGNOFF_OUT)/parasitics \
		--partition-parasitics $(GRADE_FE_SIGNOFF_OUT)/parasitics --out $(REV4_CHECKS_BUILD)/path_classes" \
		sta -no_init -no_splash -exit scripts/path_classes.tcl

# the kit's extra DRC rules on the release's chip
.PHONY: decks-extra-$(REV4)
decks-extra-$(REV4): $(DECKS_EXTRA_BUILD)/$(REV4).toml
	signoff run $< --only decks -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(REV4)_extra_rules

decks-extra: decks-extra-$(REV4)

# the nibbles that leave the pins after msg_ready falls, at both corners, from the grade partition's and the
# release's sign-off runs; a promise of 4, release 3.0's, must fail on release 4.0's layout
MSG_STOP_RUN = CORE_PERIOD=$(GRADE_PERIOD) MSG_STOP_ARGS="--top-netlist $(REV4_SIGNOFF_OUT)/layout/final.v \
	--partition-netlist $(GRADE_FE_SIGNOFF_OUT)/layout/final.v --top-parasitics $(REV4_SIGNOFF_OUT)/parasitics \
	--partition-parasitics $(GRADE_FE_SIGNOFF_OUT)/parasitics $(1)" sta -no_init -no_splash -exit scripts/msg_stop.tcl

.PHONY: rev4-msg-stop rev4-msg-stop-case
rev4-msg-stop:
	@mkdir -p $(REV4_CHECKS_BUILD)
	$(call MSG_STOP_RUN,--corner slow_1p08V_125C) > $(REV4_CHECKS_BUILD)/msg_stop_slow.log 2>&1 || \
		{ grep "msg stop" $(REV4_CHECKS_BUILD)/msg_stop_slow.log; exit 1; }
	$(call MSG_STOP_RUN,--corner fast_1p32V_m40C) > $(REV4_CHECKS_BUILD)/msg_stop_fast.log 2>&1 || \
		{ grep "msg stop" $(REV4_CHECKS_BUILD)/msg_stop_fast.log; exit 1; }
	@grep -h "msg stop" $(REV4_CHECKS_BUILD)/msg_stop_slow.log $(REV4_CHECKS_BUILD)/msg_stop_fast.log

rev4-msg-stop-case:
	@mkdir -p $(REV4_CHECKS_BUILD)
	! $(call MSG_STOP_RUN,--corner slow_1p08V_125C --promise 4) > $(REV4_CHECKS_BUILD)/msg_stop_case.log 2>&1
	grep "^FAIL msg stop slow_1p08V_125C: up to 5 nibbles leave the pins after msg_ready falls, against a promise of 4" \
		$(REV4_CHECKS_BUILD)/msg_stop_case.log

# the release bench's own checks on wrong windows: each new test passes as the release states it and fails when
# held to release 3.0's stop promise, to a sixth nibble's delay, to reset synchronizers of two stages, to an SPI
# request of three stages, to one more frame_ready stage, to an SPI armed one edge early and to the frozen chip's
# write window. The bench's main process is one coroutine that the
# compiler takes many minutes to optimize, so its file is compiled without optimization
REV4_BENCH_CASES := $(BUILD)/rev4_bench_cases
REV4_BENCH_MODELS = $(addprefix $(KIT_MODELS)/,sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	sg13g2_io/verilog/sg13g2_io.v sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v)

# $(call rev4_bench_case,NAME,PLUSARGS): one run of the bench at 7.69 ns, its log in NAME.log; the bench ends
# each run with BENCH PASS or BENCH FAIL
rev4_bench_case = $(REV4_BENCH_CASES)/obj/goslarite_tb $(2) +period_ns=$(GRADE_PERIOD) > $(REV4_BENCH_CASES)/$(1).log 2>&1
rev4_bench_passes = $(call rev4_bench_case,$(1),$(2)); grep -qx 'BENCH PASS' $(REV4_BENCH_CASES)/$(1).log
rev4_bench_fails = $(call rev4_bench_case,$(1),$(2)); grep -qx 'BENCH FAIL' $(REV4_BENCH_CASES)/$(1).log && \
	grep -qE '$(3)' $(REV4_BENCH_CASES)/$(1).log

.PHONY: rev4-bench-cases
rev4-bench-cases: rev4-rtl
	@mkdir -p $(REV4_BENCH_CASES)
	verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
		--top-module goslarite_tb -Mdir $(REV4_BENCH_CASES)/obj -o goslarite_tb $(REV4_BENCH_MODELS) \
		$(REV4_BUILD)/rtl/*.sv $(addprefix $(REV4_BUILD)/tb/,frame_link_driver.sv msg_link_monitor.sv spi_master.sv \
		goslarite_tb.sv) > $(REV4_BENCH_CASES)/build.log 2>&1
	main=$$(basename $$(ls -S $(REV4_BENCH_CASES)/obj/Vgoslarite_tb___024root__*.cpp | grep -v '__Slow\.cpp$$' | head -1) .cpp).o && \
		printf 'OPT_FAST := -O1\nOPT_GLOBAL := -O1\n%s: private OPT_FAST := -O0\n%s: private VK_PCH_I_FAST := -include Vgoslarite_tb__pch.h\n' \
		$$main $$main > $(REV4_BENCH_CASES)/obj/main.mk
	cd $(REV4_BENCH_CASES)/obj && make -f Vgoslarite_tb.mk -f main.mk -j 3 goslarite_tb >> ../build.log 2>&1
	$(call rev4_bench_passes,msg_stop,+test=msg_stop)
	$(call rev4_bench_passes,reset_edges,+test=reset_edges)
	$(call rev4_bench_passes,spi_windows,+test=spi_windows)
	$(call rev4_bench_fails,late_nibbles_4,+test=msg_stop +late_nibbles=4,^ERROR [0-9]+ message link sent 5 nibbles after msg_ready fell$$)
	$(call rev4_bench_fails,sixth_nibble,+test=msg_stop +msg_ready_delay_ns=15.5,^ERROR [0-9]+ message link sent 6 nibbles after msg_ready fell$$)
	$(call rev4_bench_fails,reset_stages_2,+test=reset_edges +reset_stages=2,^ERROR [0-9]+ rst_n at [0-9.]+ ns: frame_ready rose at [0-9.]+ ns$(comma) expected)
	$(call rev4_bench_fails,request_stages_3,+test=reset_edges +request_stages=3,^ERROR [0-9]+ link_reset at [0-9.]+ ns: frame_ready fell at [0-9.]+ ns$(comma) expected)
	$(call rev4_bench_fails,ready_latency_5,+test=reset_edges +ready_latency=5,^ERROR [0-9]+ rst_n at [0-9.]+ ns: frame_ready rose at [0-9.]+ ns$(comma) expected)
	$(call rev4_bench_fails,armed_cycles_4,+test=reset_edges +armed_cycles=4,^ERROR [0-9]+ rst_n at [0-9.]+ ns: register 0x04 written first after the reset)
	$(call rev4_bench_fails,frozen_window,+test=spi_windows +used_before=4 +next_before=3,^ERROR [0-9]+ SLOT_WINDOW write [0-9.]+ core cycles after the last nibble: taken by the next search)
