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

.PHONY: all tech synth floorplan place detail ci equiv check-floorplan check-floorplan-cases clean FORCE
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

ci: check-floorplan check-floorplan-cases equiv

clean:
	rm -rf $(BUILD)/tech $(BUILD)/logs $(BUILD)/reports $(BUILD)/digests $(BUILD)/[0-9]_*
