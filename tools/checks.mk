# the simulators of the project's own checks, as scripts/rules.mk calls them

CHECK_SIM_THREADS ?= 4

# cell models: the standard cells' functions from the kit's Liberty, and the macros' ports alone
# $(call cell_models,CELL LIBERTY FILES,MACRO LIBERTY FILES,OUTPUT FOLDER)
cell_models = mkdir -p $(3) && \
	yosys -q -p "$(foreach lib,$(1),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(3)/cells.v" \
		> $(3)/cells.log 2>&1 && \
	yosys -q -p "$(foreach lib,$(2),read_liberty -lib $(lib);) write_verilog -noattr -blackboxes $(3)/macros.v" \
		>> $(3)/cells.log 2>&1

# two-state simulation of a netlist: build the testbench top from a file list, then run it from a
# random start state
# $(call two_state_sim,TOP,FILE LIST,WORK FOLDER,SEED,LOG)
two_state_sim = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--x-initial unique --x-assign unique --build-jobs $(CHECK_SIM_THREADS) --top-module $(1) \
		--Mdir $(3)/obj -o $(1) -f $(2) > $(3)/build.log 2>&1 && \
	$(3)/obj/$(1) +verilator+rand+reset+2 +verilator+seed+$(4) > $(5) 2>&1

# four-state simulation from all-X state
# $(call four_state_sim,TOP,FILE LIST,WORK FOLDER,LOG)
four_state_sim = poppy sim --top $(1) -f $(2) --threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS) \
	--timescale 1ns/1ps --cache $(3)/cache > $(4) 2>&1
