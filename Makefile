BUILD ?= build
DESIGN_JSON ?= design.json
CELL_AREA ?=

export BUILD CELL_AREA
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

include tools/tools.mk

design = $(shell $(PYTHON) -c 'import json,sys; d=json.load(open("$(DESIGN_JSON)")); print(" ".join(d[sys.argv[1]] if isinstance(d[sys.argv[1]], list) else [d[sys.argv[1]]]))' $(1))
export SYNTH_TOP = $(call design,top)
export SYNTH_FILES = $(call design,files)
export SYNTH_INCLUDES = $(call design,inc)

FLOW_SCRIPTS = flow/load.tcl flow/checks.tcl flow/settings.tcl tools/layout_hooks.tcl
CONSTRAINTS = constraints/flow.sdc constraints/kearney_icp.sdc
TECH = $(BUILD)/tech/tech.tcl

KIT_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_MODELS = $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v
SRAM_MODEL = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

TECH_INPUTS = flow/tech_setup.py
SYNTH_INPUTS = tools/synth.tcl flow/settings.tcl $(CONSTRAINTS) $(TECH) $(DESIGN_JSON) $(SYNTH_FILES)
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/power_grid.tcl flow/scan_swap.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS) \
	$(TECH) $(BUILD)/1_synth.v
PLACE_INPUTS = flow/global_place.tcl flow/scan_stitch.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS) $(TECH) $(BUILD)/2_floorplan.odb
DETAIL_INPUTS = flow/detail_place.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS) $(TECH) $(BUILD)/3_place.odb

# A stage is redone when the content of its inputs or its command changes,
# not their dates. Each stage's digest of these is rewritten only when it
# differs, and the stage depends on that digest alone.
digest = mkdir -p $(@D) && { sha256sum $(1) && echo '$(2)'; } > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: all tech synth floorplan place detail ci equiv check-floorplan check-floorplan-cases clean \
	model-check function early picture xcheck xcheck-cases scan-shift scan-shift-cases FORCE
.DELETE_ON_ERROR:

all: detail

tech: $(TECH)
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
detail: $(BUILD)/4_detail.odb

$(BUILD)/digests/0_tech: $(TECH_INPUTS) FORCE
	@$(call digest,$(TECH_INPUTS),PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME))
$(BUILD)/digests/1_synth: $(SYNTH_INPUTS) FORCE
	@$(call digest,$(SYNTH_INPUTS),SYNTH_TOP=$(SYNTH_TOP) $(value run_synth))
$(BUILD)/digests/2_floorplan: $(FLOORPLAN_INPUTS) FORCE
	@$(call digest,$(FLOORPLAN_INPUTS),CELL_AREA=$(CELL_AREA) $(value run_layout))
$(BUILD)/digests/3_place: $(PLACE_INPUTS) FORCE
	@$(call digest,$(PLACE_INPUTS),$(value run_layout))
$(BUILD)/digests/4_detail: $(DETAIL_INPUTS) FORCE
	@$(call digest,$(DETAIL_INPUTS),$(value run_layout))

$(TECH): $(BUILD)/digests/0_tech
	mkdir -p $(BUILD)/logs
	$(PYTHON) flow/tech_setup.py $(BUILD)/tech > $(BUILD)/logs/0_tech.log

$(BUILD)/1_synth.v: $(BUILD)/digests/1_synth
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(call run_synth,1_synth)
	cp constraints/flow.sdc $(BUILD)/1_synth.sdc

$(BUILD)/2_floorplan.odb: $(BUILD)/digests/2_floorplan
	$(call run_layout,2_floorplan,flow/floorplan.tcl)

$(BUILD)/3_place.odb: $(BUILD)/digests/3_place
	$(call run_layout,3_place,flow/global_place.tcl)

$(BUILD)/4_detail.odb: $(BUILD)/digests/4_detail
	$(call run_layout,4_detail,flow/detail_place.tcl)

check-floorplan: $(BUILD)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD)

# each bad case must fail the check on its own finding
check-floorplan-cases: $(BUILD)/3_place.odb
	sed -f tests/cases/floorplan/south_macro_in_r0.sed $(BUILD)/3_place.def > $(BUILD)/reports/south_macro_in_r0.def
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD) --def $(BUILD)/reports/south_macro_in_r0.def \
		> $(BUILD)/reports/south_macro_in_r0.rpt; test $$? = 1
	grep -q "u_ram_z.u_macro is N, the south row is FS" $(BUILD)/reports/south_macro_in_r0.rpt
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD) --settings tests/cases/floorplan/signal_layers_to_met5.tcl \
		> $(BUILD)/reports/signal_layers_to_met5.rpt; test $$? = 1
	grep -q "signal layers are met1-met5" $(BUILD)/reports/signal_layers_to_met5.rpt

equiv: $(BUILD)/3_place.odb
	$(call run_equiv,3_place_equiv,$(BUILD)/3_place.odb)

# layout picture for the README, from the detailed placement
picture: $(BUILD)/4_detail.odb
	QT_QPA_PLATFORM=offscreen BUILD=$(BUILD) STAGE=4_detail PICTURE=doc/images/placement.png \
		openroad -no_init -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1

# reference model self-checks, and the committed cases equal a fresh generation
model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/make_cases.py --check

# sign-off of the sources: lock, design, bench and mutants
function:
	signoff run signoff/kearney_icp.toml --only lock,design,bench,mutants

# sign-off of the constraints and taps on the placed design
early: $(BUILD)/3_place.odb
	signoff run signoff/kearney_icp.toml --early $(BUILD)/3_place.def

# four-state run of the RTL: no control output is unknown once reset has acted
xcheck:
	mkdir -p $(BUILD)/reports
	$(call run_sim,tb_xcheck,$(SYNTH_FILES) tb/tb_xcheck.sv,$(BUILD)/reports/xcheck.log)
	grep -qx 'BENCH PASS' $(BUILD)/reports/xcheck.log

# a flop that feeds depth_ready, left out of reset, must fail it
xcheck-cases:
	mkdir -p $(BUILD)/reports $(BUILD)/cases
	sed -f tests/cases/xcheck/started_not_reset.sed rtl/intake.sv > $(BUILD)/cases/intake.sv
	$(call run_sim,tb_xcheck,$(patsubst rtl/intake.sv,$(BUILD)/cases/intake.sv,$(SYNTH_FILES)) tb/tb_xcheck.sv,\
		$(BUILD)/reports/xcheck_started_not_reset.log); test $$? = 1
	grep -q 'BENCH FAIL .*depth_ready=x' $(BUILD)/reports/xcheck_started_not_reset.log

# a pattern through every scan chain of the stitched netlist, out after exactly its reported length
SCAN_NETLIST ?= $(BUILD)/3_place.v
SCAN_CHAINS = $(BUILD)/reports/3_scan_chains.rpt

scan-shift: $(BUILD)/3_place.odb
	mkdir -p $(BUILD)/scan_shift
	$(PYTHON) scripts/scan_chain_lengths.py $(SCAN_CHAINS) > $(BUILD)/scan_shift/lengths.f
	$(call run_sim,tb_scan_shift,$(SCAN_NETLIST) tb/tb_scan_shift.sv $$(cat $(BUILD)/scan_shift/lengths.f),\
		$(BUILD)/reports/scan_shift.log)
	grep '^chain ' $(BUILD)/reports/scan_shift.log
	grep -qx 'BENCH PASS' $(BUILD)/reports/scan_shift.log

# one chain link that jumps over a flop must fail chain 3 alone
scan-shift-cases: $(BUILD)/3_place.odb
	mkdir -p $(BUILD)/cases
	$(PYTHON) tests/cases/scan_shift/skip_flop.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
		--chain 3 --position 200 > $(BUILD)/cases/skip_flop.v
	$(PYTHON) scripts/scan_chain_lengths.py $(SCAN_CHAINS) > $(BUILD)/cases/lengths.f
	$(call run_sim,tb_scan_shift,$(BUILD)/cases/skip_flop.v tb/tb_scan_shift.sv $$(cat $(BUILD)/cases/lengths.f),\
		$(BUILD)/reports/scan_shift_skip_flop.log); test $$? = 1
	grep -Eq '^chain 3: .*, [1-9][0-9]* mismatches' $(BUILD)/reports/scan_shift_skip_flop.log
	test $$(grep -c ', 0 mismatches' $(BUILD)/reports/scan_shift_skip_flop.log) = 7

ci: model-check function xcheck xcheck-cases check-floorplan check-floorplan-cases scan-shift scan-shift-cases \
	equiv early

clean:
	rm -rf $(BUILD)/tech $(BUILD)/logs $(BUILD)/reports $(BUILD)/digests $(BUILD)/[0-9]_* $(BUILD)/cases $(BUILD)/scan_shift
