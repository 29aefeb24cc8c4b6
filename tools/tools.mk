SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 4

# synthesis: tools/synth.tcl reads SYNTH_TOP, SYNTH_FILES, SYNTH_INCLUDES and BUILD
run_synth = SYNTH_THREADS=$(SYNTH_THREADS) gatesyn --run-record $(BUILD)/logs/$(1).json tools/synth.tcl \
	> $(BUILD)/logs/$(1).log 2>&1 || (tail -30 $(BUILD)/logs/$(1).log; exit 1)

# layout: a stage script with its log and run record. --no-guess stops at a
# constraint that matches nothing. STA-9790 is the SRAM Liberty's
# default_connection_class, which the reader passes by.
run_layout = LAYOUT_HOOKS=tools/layout_hooks.tcl LAYOUT_STAGE=$(1) laypnr -threads $(LAYOUT_THREADS) -no_splash \
	--run-record $(BUILD)/logs/$(1).json --no-guess --allow STA-9790$(3) \
	-log $(BUILD)/logs/$(1).log -exit $(2) > /dev/null || (tail -20 $(BUILD)/logs/$(1).log; exit 1)

# The router's own guard stops at an unclocked register pin that is not
# constant (STA-9762). A bad case passes it, to reach the flow's own check.
ALLOW_UNCLOCKED = ,STA-9762

# The ECO stage times the base's pins on its own extraction before it edits,
# and its new pins on those nets are estimated until it extracts again
# (STA-3192).
ECO_ALLOW = ,STA-3192

# Equivalence with the RTL, in two proofs: the synthesized netlist against
# the RTL, guided by the synthesis stages, and the layout's netlist against
# the synthesized one. Both hold scan_en at 0 and start from both resets. The
# scan outputs, which the RTL ties low, are taken off the second pair.
EQUIV_LIBS = --lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(addprefix --lib ,$(MACRO_LIBERTY))
# the macros' Liberty files as the items of a job's list
equiv_macro_liberty = $(subst ' ','$(comma) ',$(foreach library,$(MACRO_LIBERTY),'$(library)'))
equiv_job = sed -e 's|@TOP@|$(SYNTH_TOP)|' -e 's|@PDK_ROOT@|$(PDK_ROOT)|g' \
	-e "s|@MACRO_LIBERTY@|$(equiv_macro_liberty)|" $(1) > $(2)
run_equiv = rm -rf $(BUILD)/$(1) && mkdir -p $(BUILD)/$(1)/rtl/in $(BUILD)/$(1)/layout/in && \
	gatesyn ref --top $(SYNTH_TOP) $(EQUIV_LIBS) $(addprefix -I ,$(SYNTH_INCLUDES)) \
		--findings $(BUILD)/$(1)/rtl/in/findings.txt -o $(BUILD)/$(1)/rtl/in/ref.v $(SYNTH_FILES) \
		> $(BUILD)/$(1)/rtl/ref.log 2>&1 && \
	cp $(BUILD)/1_synth.v $(BUILD)/$(1)/rtl/in/synth.v && cp -r $(BUILD)/1_synth_stages $(BUILD)/$(1)/rtl/in/stages && \
	EQUIV_INPUT=$(BUILD)/1_synth.v EQUIV_NETLIST=$(BUILD)/$(1)/layout/in/synth_ports.v \
		laypnr -exit tools/equiv_netlist.tcl > $(BUILD)/$(1)/layout/synth.log 2>&1 && \
	EQUIV_INPUT=$(2) EQUIV_NETLIST=$(BUILD)/$(1)/layout/in/layout.v \
		laypnr -exit tools/equiv_netlist.tcl > $(BUILD)/$(1)/layout/layout.log 2>&1 && \
	$(call equiv_job,tools/equiv_rtl.yaml,$(BUILD)/$(1)/rtl/job.yaml) && \
	$(call equiv_job,tools/equiv_layout.yaml,$(BUILD)/$(1)/layout/job.yaml) && \
	(cd $$(realpath $(BUILD)/$(1)/rtl) && eqcheck --config job.yaml > equiv.log 2>&1 || (tail -3 equiv.log; exit 1)) && \
	(cd $$(realpath $(BUILD)/$(1)/layout) && eqcheck --config job.yaml > equiv.log 2>&1 || (tail -3 equiv.log; exit 1))

# Simulation: a bench compiled and run at once, in four states, on RTL or a
# netlist, with the kit's functional models of cells and macros. $error or a
# failed assertion ends it with exit 1.
SIM_THREADS ?= 4
run_sim = poppy sim --timescale 1ns/1ps --seed 1 --threads $(SIM_THREADS) -nospecify -DFUNCTIONAL -DUNIT_DELAY= \
	$(addprefix -v ,$(CELL_MODELS) $(MACRO_MODELS)) --top $(1) $(2) > $(3) 2>&1 || (grep BENCH $(3) | tail -5; exit 1)

# Timing models: the timer leaves exceptions with -through or -to out of a
# model (LPN-0006). Here they are the crossings between the two clock
# domains, which no arc from or to a port passes.
run_timing_model = LAYOUT_HOOKS=tools/layout_hooks.tcl LAYOUT_STAGE=$(1) laypnr -threads $(LAYOUT_THREADS) -no_splash \
	--run-record $(BUILD)/logs/$(1).json --no-guess --allow STA-9790,LPN-0006 \
	-log $(BUILD)/logs/$(1).log -exit $(2) > /dev/null || (tail -20 $(BUILD)/logs/$(1).log; exit 1)

# the tools' own commands, which CI looks for before it runs
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck

# Mutant proofs: one unit with a mutation, synthesized on its own, against a reference written from the
# unchanged RTL, both from reset. $(1) is the proof's folder, $(2) the top, $(3) the unchanged files and $(4)
# the mutated ones, $(5) the clocks, $(6) the resets and $(7) the held inputs in the job's own notation.
# Only exit 0 is a proof; the verdict line is printed either way. Two solver threads keep the check within
# three cores.
MUTANT_THREADS ?= 2
MUTANT_BUDGET ?= 300
run_mutant_proof = rm -rf $(1)/check && mkdir -p $(1)/check/in && \
	gatesyn ref --top $(2) $(EQUIV_LIBS) --findings $(1)/check/in/findings.txt -o $(1)/check/in/ref.v $(3) \
		> $(1)/ref.log 2>&1 && \
	gatesyn --top $(2) $(EQUIV_LIBS) --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
		--threads $(MUTANT_THREADS) --same-polarity --stages $(1)/check/in/stages -o $(1)/check/in/synth.v $(4) \
		> $(1)/synth.log 2>&1 && \
	sed -e 's|@TOP@|$(2)|' -e 's|@PDK_ROOT@|$(PDK_ROOT)|g' -e "s|@MACRO_LIBERTY@|$(equiv_macro_liberty)|" \
		-e 's|@CLOCKS@|$(5)|' -e 's|@RESETS@|$(6)|' \
		-e 's|@CONSTANTS@|$(7)|' -e 's|@BUDGET@|$(MUTANT_BUDGET)|' -e 's|@THREADS@|$(MUTANT_THREADS)|' \
		tools/equiv_mutant.yaml > $(1)/check/job.yaml && \
	cd $$(realpath $(1)/check) && { eqcheck --config job.yaml > equiv.log 2>&1; status=$$?; \
		grep -h 'Verdict' equiv.log || tail -3 equiv.log; exit $$status; }
