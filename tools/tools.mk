# synthesis, placement and routing, and equivalence, as the Makefile and flow/*/rules.mk call them

SYNTH_THREADS ?= 4
PNR_THREADS ?= 4
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1200

# synthesis of one level; a target may set SYNTH_SCRIPT to tools/synth_like.tcl, which also writes the run's
# choices, and SYNTH_LIKE to an earlier run's choices, whose operators it then builds alike
# $(call synthesize,TOP,RTL FILES,SDC,LIBERTY FILES,MACRO LEFS,OUTPUT FOLDER)
SYNTH_SCRIPT ?= tools/synth.tcl
synthesize = mkdir -p $(6) && \
	SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_LIBS="$(4)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEF) $(5)" SYNTH_OUT=$(6) \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_KEEP_GATES="$(CLOCK_GATE_CELLS)" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIKE="$(SYNTH_LIKE)" \
	gatesyn --run-record $(6)/run.json $(SYNTH_SCRIPT) > $(6)/synth.log 2>&1

# one stage of the layout flow, a Tcl script of OpenROAD commands
# $(call layout,SCRIPT,LOG)
layout = FLOW_HOOKS=$(CURDIR)/tools/hooks \
	laypnr -exit -no_init -no_splash -threads $(PNR_THREADS) $(1) > $(2) 2>&1

# equivalence of a netlist against the RTL
# $(call equivalence,TOP,RTL FILES,LIBERTY FILES,NETLIST,WORK FOLDER,STAGES FOLDER,CLOCKS)
# the check refuses paths through links and inputs in its own folder, so it works in the real
# folder with the inputs one level below
equivalence = rm -rf $(5) && mkdir -p $(5)/in && \
	gatesyn ref --top $(1) $(addprefix --lib ,$(3)) --remove-port scan_out \
		-o $(5)/in/reference.v $(2) > $(5)/reference.log 2>&1 && \
	$(PYTHON) tools/netlist_copy.py $(4) $(5)/in/netlist.v $(1) scan_out && \
	cp -r $(6) $(5)/in/stages && \
	sed -e 's|@TOP@|$(1)|g' -e "s|@LIBS@|'$(subst $(space),'$(comma) ',$(strip $(3)))'|" \
		-e "s|@CLOCKS@|'$(subst $(space),'$(comma) ',$(strip $(7)))'|" \
		-e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
		tools/equivalence.yaml.in > $(5)/job.yaml && \
	cd $$(realpath $(5)) && eqcheck --config job.yaml > check.log 2>&1


# equivalence of a chip's netlist against the RTL, test_mode held low too and the chip reset by rst_n; the
# netlist is a copy that the caller prepared for the check, and the models are Verilog for cells that the
# check must read as logic rather than as boxes, given to both designs and to the synthesis stages
# $(call chip_equivalence,TOP,RTL FILES,REFERENCE LIBERTY,CHECK LIBERTY,NETLIST COPY,WORK FOLDER,STAGES FOLDER,CLOCKS,MODELS,WALL SECONDS)
chip_equivalence = rm -rf $(6) && mkdir -p $(6)/in && \
	gatesyn ref --top $(1) $(addprefix --lib ,$(3)) --remove-port scan_out \
		-o $(6)/in/reference.v $(2) > $(6)/reference.log 2>&1 && \
	cp $(5) $(6)/in/netlist.v && cp $(9) $(6)/in/models.v && cp -r $(7) $(6)/in/stages && \
	for stage in $(6)/in/stages/*.v; do cat $(9) >> $$stage; done && \
	sed -e 's|@TOP@|$(1)|g' -e "s|@LIBS@|'$(subst $(space),'$(comma) ',$(strip $(4)))'|" \
		-e "s|@CLOCKS@|'$(subst $(space),'$(comma) ',$(strip $(8)))'|" \
		-e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(10)|' \
		tools/equivalence_chip.yaml.in > $(6)/job.yaml && \
	cd $$(realpath $(6)) && eqcheck --config job.yaml > check.log 2>&1

# equivalence of a chip's netlist against another netlist of it, such as the one synthesized from its RTL,
# under the same job as chip_equivalence; both are copies that the caller prepared for the check
# $(call netlist_equivalence,TOP,GOLDEN NETLIST COPY,LIBERTY,NETLIST COPY,WORK FOLDER,CLOCKS,MODELS,WALL SECONDS)
netlist_equivalence = rm -rf $(5) && mkdir -p $(5)/in && \
	cp $(2) $(5)/in/golden.v && cp $(4) $(5)/in/netlist.v && cp $(7) $(5)/in/models.v && \
	sed -e 's|@TOP@|$(1)|g' -e "s|@LIBS@|'$(subst $(space),'$(comma) ',$(strip $(3)))'|" \
		-e "s|@CLOCKS@|'$(subst $(space),'$(comma) ',$(strip $(6)))'|" \
		-e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(8)|' \
		tools/equivalence_netlists.yaml.in > $(5)/job.yaml && \
	cd $$(realpath $(5)) && eqcheck --config job.yaml > check.log 2>&1

# the design tools must be on the path
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
