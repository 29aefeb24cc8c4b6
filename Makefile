BUILD ?= build
DESIGN_JSON ?= design.json
CELL_AREA ?=

export BUILD CELL_AREA
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PYTHON_EXE ?= python3

include tools/tools.mk

design = $(shell $(PYTHON) -c 'import json,sys; d=json.load(open("$(DESIGN_JSON)")); print(" ".join(d[sys.argv[1]] if isinstance(d[sys.argv[1]], list) else [d[sys.argv[1]]]))' $(1))
export SYNTH_TOP = $(call design,top)
export DESIGN_TOP = $(SYNTH_TOP)
export SYNTH_FILES = $(call design,files)
export SYNTH_INCLUDES = $(call design,inc)

TECH = $(BUILD)/tech/tech.tcl
TECH_RC = $(addprefix $(BUILD)/tech/,cuts.tcl rc_min.tcl rc_nom.tcl rc_max.tcl)

# The technology set-up finds the views of the macros that design.json
# names, and lists them here for the GDS, the simulations and the
# equivalence checks. Make writes this file first when it is missing or out
# of date, and then reads the Makefile again.
MACROS_MK = $(BUILD)/tech/macros.mk
NO_TECH_GOALS = clean check-tools power-breakdown power-breakdown-cases
ifneq ($(filter-out $(NO_TECH_GOALS),$(or $(MAKECMDGOALS),all)),)
include $(MACROS_MK)
endif

FLOW_SCRIPTS = flow/load.tcl flow/checks.tcl flow/settings.tcl tools/layout_hooks.tcl $(TECH_RC)
CONSTRAINTS = constraints/flow.sdc constraints/$(DESIGN_TOP).sdc

KIT_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_MODELS = $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v

TECH_INPUTS = flow/tech_setup.py flow/rc_scale.tsv $(DESIGN_JSON)
SYNTH_INPUTS = tools/synth.tcl flow/settings.tcl $(CONSTRAINTS) $(TECH) $(DESIGN_JSON) $(SYNTH_FILES)
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/power_grid.tcl flow/scan_swap.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS) \
	$(TECH) $(BUILD)/1_synth.v
PLACE_INPUTS = flow/global_place.tcl flow/sram_capture.tcl flow/spare_cells.tcl flow/scan_stitch.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS) $(TECH) $(BUILD)/2_floorplan.odb
DETAIL_INPUTS = flow/detail_place.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS) $(TECH) $(BUILD)/3_place.odb
CTS_INPUTS = flow/clock_tree.tcl flow/reset_tree.tcl flow/clock_report.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS) $(TECH) $(BUILD)/4_detail.odb
GROUTE_INPUTS = flow/global_route.tcl flow/layer_plan.tcl flow/clock_report.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS) $(TECH) $(BUILD)/5_cts.odb
ROUTE_INPUTS = flow/detail_route.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS) $(TECH) $(BUILD)/6_groute.odb
ECO_INPUTS = flow/eco.tcl constraints/flow_grade.sdc $(FLOW_SCRIPTS) $(CONSTRAINTS) $(TECH) $(BUILD)/7_route.odb
METAL_HOLES = $(BUILD)/8_eco_holes.tcl
FINAL_INPUTS = flow/final.tcl flow/clock_report.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS) $(TECH) $(BUILD)/8_eco.odb $(METAL_HOLES)
GDS_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(BUILD)/tech/cells.lef $(MACRO_LEFS)
GDS_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(MACRO_GDS)
GDS_INPUTS = flow/gds.py $(BUILD)/9_final.def $(GDS_LEFS) $(GDS_CELLS)

# A stage is redone when the content of its inputs or its command changes,
# not their dates. Each stage's digest of these is rewritten only when it
# differs, and the stage depends on that digest alone.
digest = mkdir -p $(@D) && { sha256sum $(1) && echo '$(2)'; } > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: long-paths chain-crossings chain-crossings-final chain-crossings-cases clock-measures all tech tech-cases floorplan-cases floorplan-data-clock-case sram-wrapper sram-wrapper-cases reset-write reset-write-cases synth floorplan place detail cts groute route eco final gds ci equiv check-floorplan check-floorplan-cases clean \
	clocks clock-cases reset-cases scan-shift-final check-floorplan-routed signoff signoff-100 check-tools \
	model-check function early picture xcheck xcheck-cases scan-shift scan-shift-cases FORCE
.DELETE_ON_ERROR:

all: detail

tech: $(TECH)
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
detail: $(BUILD)/4_detail.odb
cts: $(BUILD)/5_cts.odb
groute: $(BUILD)/6_groute.odb
route: $(BUILD)/7_route.odb
eco: $(BUILD)/8_eco.odb
final: $(BUILD)/9_final.odb
gds: $(BUILD)/9_final.gds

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
$(BUILD)/digests/5_cts: $(CTS_INPUTS) FORCE
	@$(call digest,$(CTS_INPUTS),$(value run_layout))
$(BUILD)/digests/6_groute: $(GROUTE_INPUTS) FORCE
	@$(call digest,$(GROUTE_INPUTS),$(value run_layout))
$(BUILD)/digests/7_route: $(ROUTE_INPUTS) FORCE
	@$(call digest,$(ROUTE_INPUTS),$(value run_layout))
$(BUILD)/digests/8_eco: $(ECO_INPUTS) FORCE
	@$(call digest,$(ECO_INPUTS),$(value run_layout))
$(BUILD)/digests/9_final: $(FINAL_INPUTS) FORCE
	@$(call digest,$(FINAL_INPUTS),$(value run_layout))
$(BUILD)/digests/10_gds: $(GDS_INPUTS) FORCE
	@$(call digest,$(GDS_INPUTS),PYTHON_EXE=$(PYTHON_EXE))

$(TECH) $(MACROS_MK) &: $(BUILD)/digests/0_tech
	mkdir -p $(BUILD)/logs
	$(PYTHON) flow/tech_setup.py $(BUILD)/tech --scale flow/rc_scale.tsv --design $(DESIGN_JSON) > $(BUILD)/logs/0_tech.log
$(TECH_RC): $(TECH)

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

$(BUILD)/5_cts.odb: $(BUILD)/digests/5_cts
	$(call run_layout,5_cts,flow/clock_tree.tcl)

$(BUILD)/6_groute.odb: $(BUILD)/digests/6_groute
	$(call run_layout,6_groute,flow/global_route.tcl)

$(BUILD)/7_route.odb: $(BUILD)/digests/7_route
	$(call run_layout,7_route,flow/detail_route.tcl)

$(BUILD)/8_eco.odb: $(BUILD)/digests/8_eco
	$(call run_layout,8_eco,flow/eco.tcl)

# holes in the routed metal under the PDK's minimum hole area, found on the
# ECO stage's DEF, for the final stage to fill
$(BUILD)/8_eco.def: $(BUILD)/8_eco.odb
$(METAL_HOLES): scripts/metal_holes.py $(BUILD)/8_eco.def $(GDS_LEFS)
	$(PYTHON_EXE) scripts/metal_holes.py --def $(BUILD)/8_eco.def $(addprefix --lef ,$(GDS_LEFS)) \
		--top $(SYNTH_TOP) --map $(BUILD)/reports/metal_holes.map $@ > $(BUILD)/logs/8_eco_holes.log 2>&1 \
		|| (tail -5 $(BUILD)/logs/8_eco_holes.log; exit 1)
	grep '^metal_holes:' $(BUILD)/logs/8_eco_holes.log

$(BUILD)/9_final.odb: $(BUILD)/digests/9_final
	$(call run_layout,9_final,flow/final.tcl)

# the final DEF streamed with the cells' layouts by KLayout's own Python
$(BUILD)/9_final.def: $(BUILD)/9_final.odb
$(BUILD)/9_final.gds: $(BUILD)/digests/10_gds
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/9_final.def $(addprefix --lef ,$(GDS_LEFS)) \
		$(addprefix --gds ,$(GDS_CELLS)) --top $(SYNTH_TOP) --map $(BUILD)/tech/gds_layers.map $@ \
		> $(BUILD)/logs/10_gds.log 2>&1 || (tail -5 $(BUILD)/logs/10_gds.log; exit 1)

# nets between the units and across the band's cuts: planned on the
# synthesized netlist in the floorplan, and measured on the global route's
# placement
CUT_PLAN_ARGS = --tech $(TECH) --tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(addprefix --lef ,$(MACRO_LEFS))
.PHONY: cut-plan cut-counts
cut-plan: $(BUILD)/2_floorplan.odb
	$(PYTHON) scripts/cut_plan.py --def $(BUILD)/2_floorplan.def $(CUT_PLAN_ARGS) > $(BUILD)/reports/cut_plan.rpt; \
		status=$$?; cat $(BUILD)/reports/cut_plan.rpt; test $$status = 0
cut-counts: $(BUILD)/6_groute.odb
	$(PYTHON) scripts/cut_plan.py --def $(BUILD)/6_groute.def --measured $(CUT_PLAN_ARGS) \
		> $(BUILD)/reports/6_groute_cuts.rpt; status=$$?; cat $(BUILD)/reports/6_groute_cuts.rpt; test $$status = 0

# the integration notes' pin table, written from the routed DEF and checked
# against it; a bad input moves one pin
.PHONY: pin-table pin-table-check
pin-table: $(BUILD)/9_final.odb
	$(PYTHON) scripts/pin_table.py --def $(BUILD)/9_final.def --notes doc/integration.rst
pin-table-check: $(BUILD)/9_final.odb
	$(PYTHON) scripts/pin_table.py --def $(BUILD)/9_final.def --notes doc/integration.rst --check
	sed -E '/^ *- core_clk \+ NET/,/PLACED/ s/PLACED \( ([0-9]+) /PLACED ( 1\1 /' $(BUILD)/9_final.def \
		> $(BUILD)/reports/pin_moved.def
	! cmp -s $(BUILD)/9_final.def $(BUILD)/reports/pin_moved.def
	$(PYTHON) scripts/pin_table.py --def $(BUILD)/reports/pin_moved.def --notes doc/integration.rst --check \
		> $(BUILD)/reports/pin_moved.rpt; test $$? = 1
	grep -q "differs from the DEF" $(BUILD)/reports/pin_moved.rpt

# what the clock tree costs on the global route and the final layout
.PHONY: clock-measures
CLOCK_MEASURES = $(BUILD)/reports/6_groute_clock_measures.rpt $(BUILD)/reports/9_final_clock_measures.rpt
clock-measures: $(CLOCK_MEASURES)
	cat $(CLOCK_MEASURES)
$(BUILD)/reports/%_clock_measures.rpt: flow/clock_measures.tcl flow/clock_report.tcl $(FLOW_SCRIPTS) $(TECH) $(BUILD)/%.odb
	MEASURE_STAGE=$* $(call run_layout,$*_clock_measures,flow/clock_measures.tcl)

# the paths that the logic column's place lengthens, timed on the detailed
# placement at each grade's core period, a session each
LONG_PATHS = $(BUILD)/reports/4_detail_long_paths.rpt
long-paths: $(LONG_PATHS)
$(LONG_PATHS): flow/long_paths.tcl constraints/flow_spec.sdc constraints/flow_grade.sdc $(FLOW_SCRIPTS) $(TECH) \
		$(BUILD)/4_detail.odb
	LONG_PATH_SDC=constraints/flow_spec.sdc $(call run_layout,long_paths_12p5,flow/long_paths.tcl)
	LONG_PATH_SDC=constraints/flow_grade.sdc $(call run_layout,long_paths_10,flow/long_paths.tcl)
	cat $(BUILD)/reports/long_paths_*.rpt > $@
	grep -c 'worst slack' $@ | grep -qx 4

check-floorplan: $(BUILD)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD)

# the routed design against the target utilization, and the outline that
# would hold its cell area at the target
check-floorplan-routed: $(BUILD)/9_final.odb
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD) --def $(BUILD)/9_final.def --routed

# a macro that the kit lacks, and one with a Liberty file for each corner,
# must each stop the technology set-up on the view it looks for
tech-cases:
	mkdir -p $(BUILD)/cases
	$(PYTHON) flow/tech_setup.py $(BUILD)/cases/tech_no_views --scale flow/rc_scale.tsv \
		--design tests/cases/tech/no_views.json > $(BUILD)/cases/tech_no_views.log 2>&1; test $$? = 1
	grep -q 'needs exactly one lef view in .*, found 0: none' $(BUILD)/cases/tech_no_views.log
	$(PYTHON) flow/tech_setup.py $(BUILD)/cases/tech_several_views --scale flow/rc_scale.tsv \
		--design tests/cases/tech/several_views.json > $(BUILD)/cases/tech_several_views.log 2>&1; test $$? = 1
	grep -q 'needs exactly one lib view in .*, found 7: ' $(BUILD)/cases/tech_several_views.log

# A second macro master must stop the floorplan, whose columns take one
# macro size. One macro of the synthesized netlist gets a renamed copy of
# its master's LEF and Liberty.
TWIN_CASE = $(BUILD)/cases/two_masters
TWIN_MASTER = $(basename $(notdir $(firstword $(MACRO_LEFS))))

floorplan-cases: $(BUILD)/1_synth.v $(TECH)
	rm -rf $(TWIN_CASE) && mkdir -p $(TWIN_CASE) $(BUILD)/reports && cp -r $(BUILD)/tech $(TWIN_CASE)/
	sed -E 's/^(MACRO|END) +$(TWIN_MASTER)$$/\1 $(TWIN_MASTER)_twin/' $(firstword $(MACRO_LEFS)) > $(TWIN_CASE)/tech/twin.lef
	sed -E -e 's/^library *\(.*\)/library (twin_lib)/' -e 's/^cell *\($(TWIN_MASTER)\)/cell ($(TWIN_MASTER)_twin)/' \
		$(firstword $(MACRO_LIBERTY)) > $(TWIN_CASE)/tech/twin.lib
	printf 'lappend tech_macro_lefs %s\nlappend tech_macro_liberty %s\n' $(TWIN_CASE)/tech/twin.lef \
		$(TWIN_CASE)/tech/twin.lib >> $(TWIN_CASE)/tech/tech.tcl
	sed -E 's/^( +)$(TWIN_MASTER) (\\u_voxel_index\.u_ram_1\.u_macro )/\1$(TWIN_MASTER)_twin \2/' $(BUILD)/1_synth.v \
		> $(TWIN_CASE)/1_synth.v
	! cmp -s $(BUILD)/1_synth.v $(TWIN_CASE)/1_synth.v
	BUILD=$(TWIN_CASE) $(call run_layout,two_masters,flow/floorplan.tcl) > $(BUILD)/reports/two_masters.out 2>&1; \
		test $$? = 1
	grep -q 'FLOW-FAIL: the macro columns take one master, the design has 2' $(BUILD)/logs/two_masters.log

# An SRAM port 1 clock that is fed by a data net in place of its tie must
# stop the floorplan as an unclocked register pin.
DATA_CLOCK_CASE = $(BUILD)/cases/port1_data_clock

floorplan-cases: floorplan-data-clock-case

floorplan-data-clock-case: $(BUILD)/1_synth.v $(TECH)
	rm -rf $(DATA_CLOCK_CASE) && mkdir -p $(DATA_CLOCK_CASE) $(BUILD)/reports && cp -r $(BUILD)/tech $(DATA_CLOCK_CASE)/
	sed -f tests/cases/floorplan/port1_data_clock.sed $(BUILD)/1_synth.v > $(DATA_CLOCK_CASE)/1_synth.v
	! cmp -s $(BUILD)/1_synth.v $(DATA_CLOCK_CASE)/1_synth.v
	BUILD=$(DATA_CLOCK_CASE) $(call run_layout,port1_data_clock,flow/floorplan.tcl,$(ALLOW_UNCLOCKED)) \
		> $(BUILD)/reports/port1_data_clock.out 2>&1; test $$? = 1
	grep -q '^unclocked register pin u_voxel_index.u_ram_1.u_macro/clk1, driven by ' $(BUILD)/logs/port1_data_clock.log
	grep -q 'clock pins held constant: 7' $(BUILD)/logs/port1_data_clock.log

# each bad case must fail the check on its own finding
check-floorplan-cases: $(BUILD)/3_place.odb
	sed -f tests/cases/floorplan/south_macro_in_r0.sed $(BUILD)/3_place.def > $(BUILD)/reports/south_macro_in_r0.def
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD) --def $(BUILD)/reports/south_macro_in_r0.def \
		> $(BUILD)/reports/south_macro_in_r0.rpt; test $$? = 1
	grep -q "u_ram_z.u_macro is N, column 0 south is R180" $(BUILD)/reports/south_macro_in_r0.rpt
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD) --settings tests/cases/floorplan/signal_layers_to_met5.tcl \
		> $(BUILD)/reports/signal_layers_to_met5.rpt; test $$? = 1
	grep -q "signal layers are met1-met5" $(BUILD)/reports/signal_layers_to_met5.rpt
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD) --routed --settings tests/cases/floorplan/target_forty_percent.tcl \
		> $(BUILD)/reports/target_forty_percent.rpt; test $$? = 1
	grep -q "is more than a point off the target" $(BUILD)/reports/target_forty_percent.rpt
	sed -f tests/cases/floorplan/spare_cluster_moved.sed $(BUILD)/3_place.def > $(BUILD)/reports/spare_cluster_moved.def
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD) --def $(BUILD)/reports/spare_cluster_moved.def \
		> $(BUILD)/reports/spare_cluster_moved.rpt; test $$? = 1
	grep -q "has no spare cluster within 300 um" $(BUILD)/reports/spare_cluster_moved.rpt
	sed -f tests/cases/floorplan/spare_input_open.sed $(BUILD)/3_place.def > $(BUILD)/reports/spare_input_open.def
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD) --def $(BUILD)/reports/spare_input_open.def \
		> $(BUILD)/reports/spare_input_open.rpt; test $$? = 1
	grep -q "spare gate spare_0_nand2_0 has unconnected inputs B" $(BUILD)/reports/spare_input_open.rpt
	sed -f tests/cases/floorplan/solver_out_of_region.sed $(BUILD)/3_place.def > $(BUILD)/reports/solver_out_of_region.def
	! cmp -s $(BUILD)/3_place.def $(BUILD)/reports/solver_out_of_region.def
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD) --def $(BUILD)/reports/solver_out_of_region.def \
		> $(BUILD)/reports/solver_out_of_region.rpt; test $$? = 1
	grep -q "u_solver has [0-9.]*% of its [0-9]* cells in region logic, under 95%" $(BUILD)/reports/solver_out_of_region.rpt

equiv: $(BUILD)/3_place.odb
	$(call run_equiv,3_place_equiv,$(BUILD)/3_place.odb)

# layout picture for the README, from the final routed database
picture: $(BUILD)/9_final.odb
	rm -f doc/images/layout.png doc/images/spare_cells.png
	QT_QPA_PLATFORM=offscreen BUILD=$(BUILD) STAGE=9_final PICTURE=doc/images/layout.png \
		openroad -no_init -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	test -s doc/images/layout.png
	QT_QPA_PLATFORM=offscreen BUILD=$(BUILD) STAGE=9_final PICTURE=doc/images/spare_cells.png \
		timeout 600 openroad -gui -no_init flow/picture_spares.tcl > $(BUILD)/logs/picture_spares.log 2>&1
	test -s doc/images/spare_cells.png

# reference model self-checks, and the committed cases equal a fresh generation
model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/make_cases.py --check

# sign-off of the sources: lock, design, bench, mutants and coverage, and
# the bench again at the 100 MHz grade's period
function: $(BUILD)/grade_100/design.json
	signoff run signoff/$(DESIGN_TOP).toml --only lock,design,bench,mutants,coverage
	signoff run signoff/$(DESIGN_TOP).toml -D grade=100 --only lock,design,bench

# sign-off of the constraints and taps on the placed design
early: $(BUILD)/3_place.odb
	signoff run signoff/$(DESIGN_TOP).toml --early $(BUILD)/3_place.def

# A hold and a setup check at every place where a scan chain passes between
# the clocks, in the shift mode of each grade and in the layout constraints.
chain_crossings = CHAIN_STAGE=$(1) CHAIN_MODE=$(2) CHAIN_SDC=$(3) \
	$(call run_layout,chain_crossings_$(2)_$(1),flow/chain_crossings.tcl)

chain-crossings: $(BUILD)/3_place.odb
	$(call chain_crossings,3_place,shift,constraints/shift.sdc)
	$(call chain_crossings,3_place,shift_100,constraints/shift_100.sdc)
	$(call chain_crossings,3_place,layout,constraints/flow.sdc)

# the same on the routed design, with the clocks' trees and the extraction
# of each corner
chain-crossings-final: $(BUILD)/9_final.odb
	$(call chain_crossings,9_final,shift,constraints/shift.sdc)
	$(call chain_crossings,9_final,shift_100,constraints/shift_100.sdc)
	$(call chain_crossings,9_final,layout,constraints/flow.sdc)
	grep 'scan_in\|scan_out\|corner' $(BUILD)/reports/chain_crossings_shift_9_final.rpt

# The functional mode's exceptions in the shift mode, with a hold false path
# between the clocks, must fail every row.
CHAIN_CASE = $(BUILD)/cases/chain_crossings

chain-crossings-cases: $(BUILD)/3_place.odb
	rm -rf $(CHAIN_CASE) && mkdir -p $(CHAIN_CASE)
	sed -f tests/cases/constraints/shift_hold_false_path.sed constraints/$(DESIGN_TOP).sdc > $(CHAIN_CASE)/$(DESIGN_TOP).sdc
	! cmp -s constraints/$(DESIGN_TOP).sdc $(CHAIN_CASE)/$(DESIGN_TOP).sdc
	sed 's|constraints/$(DESIGN_TOP).sdc|$(CHAIN_CASE)/$(DESIGN_TOP).sdc|' constraints/shift.sdc > $(CHAIN_CASE)/shift.sdc
	! cmp -s constraints/shift.sdc $(CHAIN_CASE)/shift.sdc
	$(call chain_crossings,3_place,shift_case,$(CHAIN_CASE)/shift.sdc) > $(CHAIN_CASE)/check.out 2>&1; test $$? = 1
	grep -q 'FLOW-FAIL: chain crossings: 64 of 64 in shift_case have no hold check' $(BUILD)/logs/chain_crossings_shift_case_3_place.log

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

# SRAM wrapper against the same macro with a free clock and a read data
# register loaded every cycle, in the cycle after each read and under test
# enable, on random traffic
SRAM_WRAPPER_FILES = rtl/clock_gate.sv rtl/sram_512x32.sv verif/tb_sram_wrapper.sv

sram-wrapper:
	mkdir -p $(BUILD)/reports
	$(call run_sim,tb_sram_wrapper,$(SRAM_WRAPPER_FILES),$(BUILD)/reports/sram_wrapper.log)
	grep '^sram wrapper:' $(BUILD)/reports/sram_wrapper.log
	grep -qx 'BENCH PASS' $(BUILD)/reports/sram_wrapper.log

# a read data register that never loads, and a macro clock that never stops,
# must each fail on its own count
sram-wrapper-cases:
	mkdir -p $(BUILD)/reports $(BUILD)/cases
	for name in read_data_never_loaded macro_clock_free; do \
		sed -f tests/cases/sram_wrapper/$$name.sed rtl/sram_512x32.sv > $(BUILD)/cases/sram_$$name.sv; \
		! cmp -s rtl/sram_512x32.sv $(BUILD)/cases/sram_$$name.sv || exit 1; \
	done
	$(call run_sim,tb_sram_wrapper,$(subst rtl/sram_512x32.sv,$(BUILD)/cases/sram_read_data_never_loaded.sv,$(SRAM_WRAPPER_FILES)),\
		$(BUILD)/reports/sram_read_data_never_loaded.log); test $$? = 1
	grep -Eq '^sram wrapper: [0-9]+ reads compared, [1-9][0-9]* mismatches' $(BUILD)/reports/sram_read_data_never_loaded.log
	$(call run_sim,tb_sram_wrapper,$(subst rtl/sram_512x32.sv,$(BUILD)/cases/sram_macro_clock_free.sv,$(SRAM_WRAPPER_FILES)),\
		$(BUILD)/reports/sram_macro_clock_free.log); test $$? = 1
	awk '/^sram wrapper:/ { found = 1; same = ($$8 == $$13) } END { exit (!found || same) }' $(BUILD)/reports/sram_macro_clock_free.log

# A core reset alone straight after a register write leaves that register at
# its reset value, although the crossing still holds the write, for each of
# the 14 configuration registers. The case lets the configuration block write
# in every clocked cycle, as the gate's open cycle after reset would then do,
# and must fail on every one of them.
reset-write:
	mkdir -p $(BUILD)/reports
	$(call run_sim,tb_core_reset_write,$(SYNTH_FILES) verif/tb_core_reset_write.sv,$(BUILD)/reports/reset_write.log)
	grep -qx 'BENCH PASS' $(BUILD)/reports/reset_write.log

reset-write-cases:
	mkdir -p $(BUILD)/reports $(BUILD)/cases
	sed -f tests/cases/reset_write/config_write_always.sed rtl/regs.sv > $(BUILD)/cases/regs_write_always.sv
	! cmp -s rtl/regs.sv $(BUILD)/cases/regs_write_always.sv
	$(call run_sim,tb_core_reset_write,$(patsubst rtl/regs.sv,$(BUILD)/cases/regs_write_always.sv,$(SYNTH_FILES)) \
		verif/tb_core_reset_write.sv,$(BUILD)/reports/reset_write_always.log); test $$? = 1
	test $$(grep -c '^after core reset: 0x00[1-7][0-9a-f] read ' $(BUILD)/reports/reset_write_always.log) = 14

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

# every command that the build and its checks call
check-tools:
	@for tool in signoff openroad yosys verilator klayout $(TOOL_COMMANDS); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

ci: long-paths chain-crossings chain-crossings-cases model-check function sram-wrapper sram-wrapper-cases reset-write reset-write-cases tech-cases floorplan-cases perf-cases xcheck xcheck-cases check-floorplan check-floorplan-cases scan-shift scan-shift-cases clock-cases \
	reset-cases power-breakdown-cases equiv early

# skew, insertion delay and the port registers' distance from the mean
# arrival, on the final database
clocks: $(BUILD)/9_final.odb
	CLOCK_STAGE=9_final $(call run_layout,clocks_9_final,flow/clocks.tcl)
	grep -v '^    [bgm]' $(BUILD)/reports/9_final_clocks.rpt

# the placed database has no tree yet, so the report must refuse it
clock-cases: $(BUILD)/4_detail.odb
	CLOCK_STAGE=4_detail $(call run_layout,clocks_4_detail,flow/clocks.tcl) > $(BUILD)/reports/clocks_4_detail.out 2>&1; \
		test $$? = 1
	grep -q 'FLOW-FAIL: clock core_clk has no tree' $(BUILD)/logs/clocks_4_detail.log

# the same report on the placed database, before the reset tree, must refuse it
reset-cases: $(BUILD)/4_detail.odb
	RESET_STAGE=4_detail $(call run_layout,resets_4_detail,flow/resets.tcl) > $(BUILD)/reports/resets_4_detail.out 2>&1; \
		test $$? = 1
	grep -q 'FLOW-FAIL: the synchronized core reset has no tree' $(BUILD)/logs/resets_4_detail.log

ECO = $(BUILD)/eco
ECO_SRC = $(ECO)/src
ECO_PATCHES = $(wildcard eco/*.patch)
ECO_FILES = $(addprefix $(ECO_SRC)/,$(SYNTH_FILES))
ECO_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(MACRO_LIBERTY)
ECO_SYNTH_INPUTS = tools/synth.tcl flow/settings.tcl $(CONSTRAINTS) $(ECO)/tech/tech.tcl $(ECO_SRC)/stamp
ECO_LAYOUT_INPUTS = eco/eco.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS) $(TECH) $(ECO)/edits.tcl $(BUILD)/9_final.odb \
	$(BUILD)/reports/3_scan_chains.rpt
eco_make = $(MAKE) --no-print-directory BUILD=$(ECO) -o $(ECO)/8_eco.odb

# The whole sign-off: the build from synthesis to GDS, the command on it,
# and the project's own checks on the same build. Every part runs, and any
# failure fails the target at the end. SIGNOFF_FLAGS=--record records the
# run's figures.
SIGNOFF_FLAGS ?=
OWN_CHECKS = xcheck scan-shift-final check-floorplan check-floorplan-routed clocks rc-correlation stage-margins views

scan-shift-final: $(BUILD)/9_final.odb
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(BUILD)/9_final.v

signoff: gds
	@status=0; \
	signoff run signoff/$(DESIGN_TOP).toml $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	exit $$status

# The 100 MHz grade: the same layout, signed off at a 10 ns core period. Its
# design file differs from design.json in that period and its functional
# constraints alone, so the bench and the workload for power run at it too.
GRADE_100_DESIGN = $(BUILD)/grade_100/design.json

$(GRADE_100_DESIGN): $(DESIGN_JSON) scripts/grade_design.py
	mkdir -p $(@D)
	$(PYTHON) scripts/grade_design.py --design $(DESIGN_JSON) --period 10.0 --sdc constraints/func_100.sdc $@

signoff-100: gds $(GRADE_100_DESIGN)
	signoff run signoff/$(DESIGN_TOP).toml -D grade=100 $(SIGNOFF_FLAGS)

# Power of a sign-off run by cell class, SRAM macro and flip-flop block.
# GRADE picks the run of a speed grade, and POWER_RUN any other run folder.
GRADE ?= 80
POWER_RUN ?= $(BUILD)/signoff/$(DESIGN_TOP)-$(GRADE)
POWER_CASES = $(BUILD)/cases/power
power_breakdown = $(PYTHON) scripts/power_breakdown.py $(POWER_CASES)/$(1) > $(POWER_CASES)/$(1).rpt
power_refused = $(call power_breakdown,$(1)); test $$? = 1 && test $$(wc -l < $(POWER_CASES)/$(1).rpt) = 1
power_case = rm -rf $(POWER_CASES)/$(1) && cp -r tests/cases/power/run $(POWER_CASES)/$(1) && \
	sed -i -f tests/cases/power/$(1).sed $(POWER_CASES)/$(1)/$(2) && \
	! cmp -s tests/cases/power/run/$(2) $(POWER_CASES)/$(1)/$(2)

.PHONY: power-breakdown power-breakdown-cases

power-breakdown:
	$(PYTHON) scripts/power_breakdown.py $(POWER_RUN)

# The hand-written run must pass with its known figures. A missing column, a
# number that does not parse, a missing activity file, a macro without chip
# select activity and a report without the power figure must each fail on
# their own one-line message.
power-breakdown-cases:
	rm -rf $(POWER_CASES) && mkdir -p $(POWER_CASES)
	cp -r tests/cases/power/run $(POWER_CASES)/run
	$(call power_breakdown,run)
	grep -Eq '^instance table +12 +8\.171 +0\.036 +8\.207$$' $(POWER_CASES)/run.rpt
	grep -Eq '^not in the instance table +16\.000$$' $(POWER_CASES)/run.rpt
	grep -Eq '^u_search\.g_lane\[0\]\.u_bank\.u_macro +4\.022 +50\.0% +160\.00 +no activity entry$$' $(POWER_CASES)/run.rpt
	$(call power_case,missing_column,power/instances.tsv)
	$(call power_refused,missing_column)
	grep -q 'instances.tsv:1: no column leakage_w$$' $(POWER_CASES)/missing_column.rpt
	$(call power_case,unparsed_row,power/instances.tsv)
	$(call power_refused,unparsed_row)
	grep -q 'instances.tsv:5: unparsed line: ' $(POWER_CASES)/unparsed_row.rpt
	rm -rf $(POWER_CASES)/missing_file && cp -r tests/cases/power/run $(POWER_CASES)/missing_file
	rm $(POWER_CASES)/missing_file/activity/activity.tcl
	$(call power_refused,missing_file)
	grep -q 'missing .*/missing_file/activity/activity.tcl$$' $(POWER_CASES)/missing_file.rpt
	$(call power_case,no_chip_select,activity/activity.tcl)
	$(call power_refused,no_chip_select)
	grep -q 'no entry for u_search.g_lane\[0\].u_bank.u_macro.csb0, the macro of .*instances.tsv:3$$' \
		$(POWER_CASES)/no_chip_select.rpt
	$(call power_case,no_power_figure,report.json)
	$(call power_refused,no_power_figure)
	grep -q 'report.json: no checks.power.figures.power_mw.value$$' $(POWER_CASES)/no_power_figure.rpt

clean:
	rm -rf $(BUILD)/tech $(BUILD)/logs $(BUILD)/reports $(BUILD)/digests $(BUILD)/[0-9]_* $(BUILD)/cases $(BUILD)/scan_shift \
		$(BUILD)/views

# Parasitics: the global-route estimate against extraction of the detailed
# route, which keeps the global route's netlist and placement, and each
# stage's setup margin against that extraction. The final design, after the
# ECO's repair, is shown beside them.
RC = $(BUILD)/rc
RC_SETTINGS = flow/settings.tcl
RC_FIT = $(RC)/fitted
RC_DUMP_INPUTS = flow/rc_dump.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS)
rc_dump = RC_STAGE=$(1) RC_OUT=$(RC)/$(2) RC_LAYERS=$(3) $(call run_layout,$(2),flow/rc_dump.tcl)
rc_report = $(1) > $(2); status=$$?; cat $(2); exit $$status

.PHONY: rc-correlation rc-fit stage-margins rc-cases route-demand congestion-map

$(RC)/6_groute_flow_nets.tsv $(RC)/6_groute_flow_slack.tsv &: $(RC_DUMP_INPUTS) $(BUILD)/6_groute.odb
	$(call rc_dump,6_groute,6_groute_flow,)
$(RC)/6_groute_kit_nets.tsv: $(RC_DUMP_INPUTS) $(BUILD)/6_groute.odb
	$(call rc_dump,6_groute,6_groute_kit,$(BUILD)/tech/kit)
$(RC)/6_groute_fitted_nets.tsv: $(RC_DUMP_INPUTS) $(BUILD)/6_groute.odb $(RC_FIT)/scale.tsv
	$(call rc_dump,6_groute,6_groute_fitted,$(RC_FIT))
$(RC)/7_route_extracted_nets.tsv $(RC)/7_route_extracted_slack.tsv &: $(RC_DUMP_INPUTS) $(BUILD)/7_route.odb
	$(call rc_dump,7_route,7_route_extracted,)
$(RC)/9_final_extracted_nets.tsv $(RC)/9_final_extracted_slack.tsv &: $(RC_DUMP_INPUTS) $(BUILD)/9_final.odb
	$(call rc_dump,9_final,9_final_extracted,)
$(RC)/%_flow_slack.tsv: $(RC_DUMP_INPUTS) $(BUILD)/%.odb
	$(call rc_dump,$*,$*_flow,)

rc_compare = $(PYTHON) scripts/rc_correlation.py --estimate $(RC)/6_groute_$(1) --extracted $(RC)/$(or $(2),7_route)_extracted

# the flow's own estimate, with the committed fit, decides; the kit's
# values before the fit are shown beside it
rc-correlation: $(RC)/6_groute_flow_nets.tsv $(RC)/6_groute_kit_nets.tsv $(RC)/7_route_extracted_nets.tsv \
		$(RC)/9_final_extracted_nets.tsv
	-$(call rc_report,$(call rc_compare,kit) --label "kit RC",$(RC)/correlation_kit.rpt)
	-$(call rc_report,$(call rc_compare,flow,9_final) --label "flow against the final design",$(RC)/correlation_final.rpt)
	$(call rc_report,$(call rc_compare,flow) --label flow,$(RC)/correlation_flow.rpt)

# The fit times the estimate at the committed factors and with each one
# raised alone, solves for the factors, and times the result. Its scale.tsv
# becomes flow/rc_scale.tsv once the result is accepted.
RC_TRIALS = base c_met1 c_met2 c_met3 c_met4 r_met1 r_met2 r_met3 r_met4 r_cut
RC_TRIAL_DUMPS = $(foreach trial,$(RC_TRIALS),$(RC)/trial_$(trial)_nets.tsv)

$(RC_FIT)/trials/start.tsv: scripts/rc_fit.py flow/rc_scale.tsv $(TECH)
	$(PYTHON) scripts/rc_fit.py trials --tech $(BUILD)/tech/kit --start flow/rc_scale.tsv --out $(RC_FIT)/trials
$(RC)/trial_%_nets.tsv: $(RC_DUMP_INPUTS) $(BUILD)/6_groute.odb $(RC_FIT)/trials/start.tsv
	$(call rc_dump,6_groute,trial_$*,$(RC_FIT)/trials/$*)
$(RC_FIT)/scale.tsv: scripts/rc_fit.py $(RC_TRIAL_DUMPS) $(RC)/7_route_extracted_nets.tsv
	$(PYTHON) scripts/rc_fit.py solve --tech $(BUILD)/tech/kit --trials $(RC_FIT)/trials --trials-dump $(RC)/trial_ \
		--extracted $(RC)/7_route_extracted --out $(RC_FIT)

rc-fit: $(RC)/6_groute_fitted_nets.tsv $(RC)/7_route_extracted_nets.tsv
	cat $(RC_FIT)/scale.tsv
	$(call rc_report,$(call rc_compare,fitted) --label fitted,$(RC)/correlation_fitted.rpt)

STAGE_DUMPS = $(foreach stage,3_place 4_detail 5_cts 6_groute,$(RC)/$(stage)_flow_slack.tsv)

stage-margins: $(STAGE_DUMPS) $(RC)/7_route_extracted_slack.tsv
	$(call rc_report,$(PYTHON) scripts/stage_margins.py --settings $(RC_SETTINGS) \
		--final $(RC)/7_route_extracted_slack.tsv $(STAGE_DUMPS),$(RC)/stage_margins.rpt)

# each bad input must be caught by its own message
RC_CASES = $(RC)/cases

rc-cases: $(RC)/7_route_extracted_nets.tsv $(RC)/6_groute_flow_nets.tsv $(STAGE_DUMPS)
	mkdir -p $(RC_CASES)
	sed -f tests/cases/rc_correlation/unreadable_delay.sed $(RC)/7_route_extracted_nets.tsv \
		> $(RC_CASES)/unreadable_delay_nets.tsv
	cp $(RC)/7_route_extracted_slack.tsv $(RC_CASES)/unreadable_delay_slack.tsv
	cp $(RC)/7_route_extracted_lengths.txt $(RC_CASES)/unreadable_delay_lengths.txt
	$(PYTHON) scripts/rc_correlation.py --estimate $(RC)/6_groute_flow --extracted $(RC_CASES)/unreadable_delay \
		> $(RC_CASES)/unreadable_delay.rpt; test $$? = 1
	grep -q 'unreadable_delay_nets.tsv:5: unparsed line' $(RC_CASES)/unreadable_delay.rpt
	sed -f tests/cases/stage_margins/no_route_margin.sed $(RC_SETTINGS) > $(RC_CASES)/no_route_margin.tcl
	$(PYTHON) scripts/stage_margins.py --settings $(RC_CASES)/no_route_margin.tcl \
		--final $(RC)/7_route_extracted_slack.tsv $(STAGE_DUMPS) > $(RC_CASES)/no_route_margin.rpt; test $$? = 1
	grep -q '^6_groute .* none  FAIL' $(RC_CASES)/no_route_margin.rpt
	mkdir -p $(RC_CASES)/misspelled_option
	cp $(BUILD)/tech/rc_min.tcl $(RC_CASES)/misspelled_option/
	sed -f tests/cases/rc_fit/misspelled_option.sed $(BUILD)/tech/rc_max.tcl > $(RC_CASES)/misspelled_option/rc_max.tcl
	$(PYTHON) scripts/rc_fit.py trials --tech $(RC_CASES)/misspelled_option --out $(RC_CASES)/misspelled_option/trials \
		> $(RC_CASES)/misspelled_option.rpt; test $$? = 1
	grep -q 'rc_max.tcl:[0-9]*: unparsed line: set_layer_rc -layer met2 -capacitence' $(RC_CASES)/misspelled_option.rpt

# The track share that the detailed route spends inside single gcells,
# which the global route cannot see. Its tail sets the global route's layer
# adjustments (flow/settings.tcl).
route-demand: $(BUILD)/7_route.odb
	$(PYTHON) scripts/route_demand.py --def $(BUILD)/7_route.def

# the global route's overflow over the die, as a picture
congestion-map: $(BUILD)/6_groute.odb
	$(PYTHON) scripts/congestion_map.py --report $(BUILD)/reports/6_groute_congestion.rpt --def $(BUILD)/6_groute.def \
		$(addprefix --lef ,$(MACRO_LEFS)) $(BUILD)/reports/6_groute_congestion.png

# hand-off views from the final database, each corner's timing in a
# session of its own
VIEWS = $(BUILD)/views
VIEW_NAME = $(VIEWS)/$(DESIGN_TOP)
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift layout
VIEW_LOAD = flow/views_load.tcl flow/checks.tcl tools/layout_hooks.tcl $(TECH) $(BUILD)/9_final.odb
VIEW_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME)_$(corner).lib)
VIEW_FILES = $(VIEW_NAME).gds $(VIEW_NAME).lef $(VIEW_NAME).v $(VIEW_LIBERTY) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEW_NAME)_$(mode).sdc)
VIEW_PORTS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/checks/ports_$(corner).tsv)
view_sdc = VIEW_CORNER=ss VIEW_MODE=$(1) VIEW_SDC=$@ VIEW_DRIVERS=$(2) $(call run_layout,views_sdc_$(1),flow/views_sdc.tcl)
check_views = $(PYTHON) scripts/check_views.py --top $(DESIGN_TOP) --netlist $(1) --lef $(2) $(addprefix --liberty ,$(3))

check_model = $(PYTHON) scripts/check_timing_model.py --top $(DESIGN_TOP) --liberty $(1) --ports $(2)
check_abstract = $(PYTHON_EXE) scripts/check_abstract.py --top $(DESIGN_TOP) --settings flow/settings.tcl \
	--lef $(1) --gds $(2)

.PHONY: views views-cases

$(BUILD)/9_final.v: $(BUILD)/9_final.odb
$(VIEW_NAME).gds: $(BUILD)/9_final.gds
	mkdir -p $(@D)
	cp $< $@
$(VIEW_NAME).v: $(BUILD)/9_final.v
	mkdir -p $(@D)
	cp $< $@
$(VIEW_NAME).lef: flow/views_abstract.tcl $(VIEW_LOAD) $(CONSTRAINTS)
	VIEW_CORNER=ss $(call run_layout,views_abstract,flow/views_abstract.tcl)
$(VIEW_NAME)_%.spef: flow/views_spef.tcl $(VIEW_LOAD) $(CONSTRAINTS)
	VIEW_CORNER=$* $(call run_layout,views_spef_$*,flow/views_spef.tcl)
$(VIEW_NAME)_%.lib: flow/views_liberty.tcl $(VIEW_LOAD) $(VIEW_NAME)_%.spef $(VIEW_NAME)_layout.sdc
	VIEW_CORNER=$* $(call run_timing_model,views_liberty_$*,flow/views_liberty.tcl)

VIEW_SDC_INPUTS = flow/views_sdc.tcl $(VIEW_LOAD) constraints/$(DESIGN_TOP).sdc $(VIEW_NAME)_ss.spef
$(VIEW_NAME)_func.sdc: $(VIEW_SDC_INPUTS) constraints/func.sdc
	$(call view_sdc,func,keep)
$(VIEW_NAME)_shift.sdc: $(VIEW_SDC_INPUTS) constraints/shift.sdc
	$(call view_sdc,shift,keep)
$(VIEW_NAME)_layout.sdc: $(VIEW_SDC_INPUTS) constraints/flow.sdc
	$(call view_sdc,flow,drop)

# the block's own port figures at each corner, against which its model is read
$(VIEWS)/checks/ports_%.tsv: flow/views_ports.tcl $(VIEW_LOAD) $(VIEW_NAME)_%.spef $(VIEW_NAME)_layout.sdc
	VIEW_CORNER=$* $(call run_layout,views_ports_$*,flow/views_ports.tcl)

views: $(VIEW_FILES) $(VIEW_PORTS)
	@for file in $(VIEW_FILES); do test -s $$file || { echo "missing or empty view: $$file"; exit 1; }; done
	ls -l $(VIEW_FILES)
	$(call check_views,$(VIEW_NAME).v,$(VIEW_NAME).lef,$(VIEW_LIBERTY))
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
		$(call check_model,$(VIEW_NAME)_$$corner.lib,$(VIEWS)/checks/ports_$$corner.tsv) \
			> $(VIEWS)/checks/model_$$corner.rpt || status=1; \
		cat $(VIEWS)/checks/model_$$corner.rpt; \
	done; \
	$(call check_abstract,$(VIEW_NAME).lef,$(VIEW_NAME).gds) > $(VIEWS)/checks/abstract.rpt || status=1; \
	cat $(VIEWS)/checks/abstract.rpt; \
	exit $$status

# Each bad view must fail on its own finding: a renamed pin in the abstract,
# an output turned input in one timing model, one clock-to-output arc moved
# later, a recovery arc on the asynchronous core reset, the core reset timed
# by its maximum delay alone in the port figures, and a pin moved to another
# side in the abstract.
VIEW_CASES = $(VIEWS)/cases

views-cases: $(VIEW_FILES) $(VIEW_PORTS)
	mkdir -p $(VIEW_CASES)
	sed -f tests/cases/views/renamed_pin.sed $(VIEW_NAME).lef > $(VIEW_CASES)/renamed_pin.lef
	$(call check_views,$(VIEW_NAME).v,$(VIEW_CASES)/renamed_pin.lef,$(VIEW_LIBERTY)) \
		> $(VIEW_CASES)/renamed_pin.rpt; test $$? = 1
	grep -q 'netlist port depth_sof is missing' $(VIEW_CASES)/renamed_pin.rpt
	grep -q 'pin depth_s0f is no netlist port' $(VIEW_CASES)/renamed_pin.rpt
	sed -f tests/cases/views/output_as_input.sed $(VIEW_NAME)_ff.lib > $(VIEW_CASES)/output_as_input.lib
	$(call check_views,$(VIEW_NAME).v,$(VIEW_NAME).lef,$(VIEW_CASES)/output_as_input.lib) \
		> $(VIEW_CASES)/output_as_input.rpt; test $$? = 1
	grep -q 'pin irq_pose_done is input, the netlist port is output' $(VIEW_CASES)/output_as_input.rpt
	test $$(grep -c 'is input, the netlist port' $(VIEW_CASES)/output_as_input.rpt) = 1
	sed -f tests/cases/views/late_output_arc.sed $(VIEW_NAME)_ff.lib > $(VIEW_CASES)/late_output_arc.lib
	$(call check_model,$(VIEW_CASES)/late_output_arc.lib,$(VIEWS)/checks/ports_ff.tsv) \
		> $(VIEW_CASES)/late_output_arc.rpt; test $$? = 1
	grep -Eq '^depth_ready +core_clk +rise +late +rise .* FAIL$$' $(VIEW_CASES)/late_output_arc.rpt
	test $$(grep -c 'FAIL$$' $(VIEW_CASES)/late_output_arc.rpt) = 1
	sed -f tests/cases/views/reset_recovery_arc.sed $(VIEW_NAME)_ff.lib > $(VIEW_CASES)/reset_recovery_arc.lib
	$(call check_model,$(VIEW_CASES)/reset_recovery_arc.lib,$(VIEWS)/checks/ports_ff.tsv) \
		> $(VIEW_CASES)/reset_recovery_arc.rpt; test $$? = 1
	grep -q 'asynchronous port core_rst_n has a recovery_rising arc from core_clk' $(VIEW_CASES)/reset_recovery_arc.rpt
	test $$(grep -c 'FAIL$$' $(VIEW_CASES)/reset_recovery_arc.rpt) = 1
	sed -f tests/cases/views/undeclared_reset.sed $(VIEWS)/checks/ports_ff.tsv > $(VIEW_CASES)/undeclared_reset.tsv
	$(call check_model,$(VIEW_NAME)_ff.lib,$(VIEW_CASES)/undeclared_reset.tsv) \
		> $(VIEW_CASES)/undeclared_reset.rpt; test $$? = 1
	grep -Eq '^core_rst_n +core_clk +rise +setup +rise .* no port delay, only a maximum delay' \
		$(VIEW_CASES)/undeclared_reset.rpt
	test $$(grep -c 'FAIL$$' $(VIEW_CASES)/undeclared_reset.rpt) = 1
	sed -f tests/cases/views/pin_on_east_side.sed $(VIEW_NAME).lef > $(VIEW_CASES)/pin_on_east_side.lef
	$(call check_abstract,$(VIEW_CASES)/pin_on_east_side.lef,$(VIEW_NAME).gds) \
		> $(VIEW_CASES)/pin_on_east_side.rpt; test $$? = 1
	grep -q 'pin irq_pose_done: met2 on the east side in the abstract, met2 on the north side in the layout' \
		$(VIEW_CASES)/pin_on_east_side.rpt

# Mutant proofs: each mutation that the bench cannot catch is applied to a copy of its unit and proved to
# change no port of the unit, which then holds for the block. The control unit and the solver are taken
# together, and so are the two halves of the crossing with the register file. The proofs take minutes
# and stay out of CI.
MUTANTS = $(BUILD)/mutants
comma := ,
SOLVER_UNIT = rtl/clock_gate.sv rtl/control.sv rtl/solver.sv tests/cases/mutants/solver_unit.sv
PORT_UNIT = rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/ahb_slave.sv rtl/bridge.sv rtl/regs.sv \
	tests/cases/mutants/port_unit.sv
SOLVER_CLOCKS = core_clk
SOLVER_RESETS = rst_n: 0
SOLVER_HELD = scan_en: 0
PORT_CLOCKS = core_clk$(comma) fabric_clk
PORT_RESETS = core_rst_n: 0$(comma) fabric_rst_n: 0
PORT_HELD = scan_mode: 0$(comma) test_enable: 0
BLOCK_CLOCKS = $(PORT_CLOCKS)
BLOCK_RESETS = $(PORT_RESETS)
BLOCK_HELD = scan_en: 0$(comma) scan_mode: 0

# a mutation that no longer applies must stop the proof, not prove the unchanged unit
mutate = mkdir -p $(MUTANTS)/$(1) && $(2) && ! cmp -s $(3) $(MUTANTS)/$(1)/$(notdir $(3))
mutated = $(patsubst $(2),$(MUTANTS)/$(1)/$(notdir $(2)),$(3))
prove = $(call run_mutant_proof,$(MUTANTS)/$(1),$(2),$(3),$(call mutated,$(1),$(4),$(3)),$($(5)_CLOCKS),$($(5)_RESETS),$($(5)_HELD))

.PHONY: mutant-proofs mutant-proofs-cases perf-cases perf-timing

mutant-proofs:
	$(call mutate,start_kept,sed -f tests/cases/mutants/start_kept.sed rtl/solver.sv > $(MUTANTS)/start_kept/solver.sv,rtl/solver.sv)
	$(call mutate,ack_never_reset,patch -s -o - rtl/bridge.sv \
		tests/cases/mutants/ack_never_reset.patch > $(MUTANTS)/ack_never_reset/bridge.sv,rtl/bridge.sv)
	$(call mutate,iter_bit3_low,sed -f tests/cases/mutants/iter_bit3_low.sed rtl/control.sv > $(MUTANTS)/iter_bit3_low/control.sv,rtl/control.sv)
	@status=0; \
	echo "start_kept: solver and control"; \
	($(call prove,start_kept,solver_unit,$(SOLVER_UNIT),rtl/solver.sv,SOLVER)) || status=1; \
	echo "ack_never_reset: crossing and registers"; \
	($(call prove,ack_never_reset,port_unit,$(PORT_UNIT),rtl/bridge.sv,PORT)) || status=1; \
	echo "iter_bit3_low: block"; \
	($(call prove,iter_bit3_low,$(SYNTH_TOP),$(SYNTH_FILES),rtl/control.sv,BLOCK)) || status=1; \
	exit $$status

# core readiness set during reset changes the crossing's answers, so the proof must find the difference
mutant-proofs-cases:
	$(call mutate,ready_during_reset,sed -f tests/cases/mutants/ready_during_reset.sed rtl/bridge.sv > $(MUTANTS)/ready_during_reset/bridge.sv,rtl/bridge.sv)
	($(call prove,ready_during_reset,port_unit,$(PORT_UNIT),rtl/bridge.sv,PORT)); \
		test $$? = 1

# The same mutants with the open model checker. The solver mutant is shown harmless by proving that a start
# never meets an issued step, in the original solver and in the mutant, with the solver's pivot and step
# decisions cut to free inputs. The bridge mutant is compared with the original in a miter of the crossing
# over both clocks, with the register file reduced to its handshake and free answers. The iteration-cycle
# mutant is run in the control unit alone, with the pass and solve timing of the units around it as the
# specification gives them, and every stored iteration maximum must equal the original compare's. Each run
# passes only on its own PASS line, and each stops after 280 s.
FORMAL = $(MUTANTS)/formal
SOLVER_FORMAL = rtl/clock_gate.sv rtl/control.sv rtl/solver.sv \
	$(addprefix tests/cases/mutants/,gate_cell.sv solver_unit.sv solver_start.sv solver_start.sby)
PORT_FORMAL = rtl/sync_2ff.sv rtl/reset_sync.sv rtl/ahb_slave.sv rtl/bridge.sv \
	$(addprefix tests/cases/mutants/,regs_shell.sv port_unit.sv port_miter.sv port_miter.sby)

ITER_FORMAL = $(addprefix tests/cases/mutants/,iter_max.sv iter_max.sby)

formal_case = rm -rf $(FORMAL)/$(1) && mkdir -p $(FORMAL)/$(1) && cp $(2) $(FORMAL)/$(1)/
port_mutant = sed 's/^module bridge (/module bridge_mutant (/' $(FORMAL)/$(1)/bridge_mutated.sv > $(FORMAL)/$(1)/bridge_mutant.sv && \
	sed -e 's/^module port_unit (/module port_unit_mutant (/' -e 's/^  bridge u_bridge/  bridge_mutant u_bridge/' \
		tests/cases/mutants/port_unit.sv > $(FORMAL)/$(1)/port_unit_mutant.sv
run_formal = cd $(FORMAL)/$(1) && { timeout 300 sby -f $(2).sby $(3) > $(3).log 2>&1; status=$$?; \
	grep -h 'summary: engine\|failed assertion\|DONE' $(3).log || tail -3 $(3).log; exit $$status; }

.PHONY: mutant-formal mutant-formal-cases

mutant-formal:
	$(call formal_case,start_original,$(SOLVER_FORMAL))
	$(call formal_case,start_kept,$(filter-out rtl/solver.sv,$(SOLVER_FORMAL)))
	sed -f tests/cases/mutants/start_kept.sed rtl/solver.sv > $(FORMAL)/start_kept/solver.sv
	! cmp -s rtl/solver.sv $(FORMAL)/start_kept/solver.sv
	$(call formal_case,ack_never_reset,$(PORT_FORMAL))
	patch -s -o - rtl/bridge.sv tests/cases/mutants/ack_never_reset.patch > $(FORMAL)/ack_never_reset/bridge_mutated.sv
	! cmp -s rtl/bridge.sv $(FORMAL)/ack_never_reset/bridge_mutated.sv
	$(call port_mutant,ack_never_reset)
	$(call formal_case,iter_bit3_low,$(ITER_FORMAL))
	sed -f tests/cases/mutants/iter_bit3_low.sed rtl/control.sv > $(FORMAL)/iter_bit3_low/control.sv
	! cmp -s rtl/control.sv $(FORMAL)/iter_bit3_low/control.sv
	@status=0; \
	echo "start_kept: start against an issued step, original solver"; \
	($(call run_formal,start_original,solver_start,prove)) || status=1; \
	($(call run_formal,start_original,solver_start,cover)) || status=1; \
	echo "start_kept: start against an issued step, mutant solver"; \
	($(call run_formal,start_kept,solver_start,prove)) || status=1; \
	echo "ack_never_reset: crossing miter"; \
	($(call run_formal,ack_never_reset,port_miter,prove)) || status=1; \
	($(call run_formal,ack_never_reset,port_miter,cover)) || status=1; \
	echo "iter_bit3_low: stored iteration maximum against the original compare, mutant control unit"; \
	($(call run_formal,iter_bit3_low,iter_max,prove)) || status=1; \
	($(call run_formal,iter_bit3_low,iter_max,cover)) || status=1; \
	exit $$status

# a start while the solver runs, core readiness set during reset, and bit 4 of the iteration maximum taken as
# 0 in its compare, which a last iteration 8 to 15 cycles short can reach, must each be found with a trace
mutant-formal-cases:
	$(call formal_case,start_while_solving,$(filter-out rtl/control.sv,$(SOLVER_FORMAL)))
	sed -f tests/cases/mutants/start_while_solving.sed rtl/control.sv > $(FORMAL)/start_while_solving/control.sv
	! cmp -s rtl/control.sv $(FORMAL)/start_while_solving/control.sv
	($(call run_formal,start_while_solving,solver_start,prove)); test $$? = 2
	grep -q 'failed assertion solver_start\..*solver_start.sv:80\.' $(FORMAL)/start_while_solving/prove.log
	$(call formal_case,ready_during_reset,$(PORT_FORMAL))
	sed -f tests/cases/mutants/ready_during_reset.sed rtl/bridge.sv > $(FORMAL)/ready_during_reset/bridge_mutated.sv
	! cmp -s rtl/bridge.sv $(FORMAL)/ready_during_reset/bridge_mutated.sv
	$(call port_mutant,ready_during_reset)
	($(call run_formal,ready_during_reset,port_miter,prove)); test $$? = 2
	grep -q 'failed assertion port_miter\.' $(FORMAL)/ready_during_reset/prove.log
	$(call formal_case,iter_bit4_low,$(ITER_FORMAL))
	sed -f tests/cases/mutants/iter_bit4_low.sed rtl/control.sv > $(FORMAL)/iter_bit4_low/control.sv
	! cmp -s rtl/control.sv $(FORMAL)/iter_bit4_low/control.sv
	($(call run_formal,iter_bit4_low,iter_max,prove)); test $$? = 2
	grep -q 'failed assertion iter_max\..*iter_max.sv:155\.' $(FORMAL)/iter_bit4_low/prove.log

# Every bench run on the RTL with the iteration timing check, which reads the control
# unit inside the design and so stays out of the runs on a flattened design or a netlist
TIMING_RUNS = $(BUILD)/reports/timing

perf-timing:
	rm -rf $(TIMING_RUNS) && mkdir -p $(TIMING_RUNS)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' \
		> $(TIMING_RUNS)/runs.txt
	@status=0; run=0; \
	while read -r plusargs; do \
		run=$$((run + 1)); \
		($(call run_sim,tb_kearney_icp,-DITERATION_TIMING $(SYNTH_FILES) tb/tb_port_checker.sv tb/tb_kearney_icp.sv \
			$$plusargs,$(TIMING_RUNS)/run$$run.log)) && grep -qx 'BENCH PASS' $(TIMING_RUNS)/run$$run.log \
			&& echo "pass $$plusargs" || { echo "FAIL $$plusargs: $(TIMING_RUNS)/run$$run.log"; status=1; }; \
	done < $(TIMING_RUNS)/runs.txt; \
	exit $$status

# The workload's first PERF_ITER one cycle off must fail the bench on that register alone. A pass that ends
# one cycle early must fail the iteration timing check, and a track that stops one iteration past ITER_LIMIT
# must fail every limit case on its iteration count and cycles.
perf-cases: perf-timing
	rm -rf $(BUILD)/cases/perf && mkdir -p $(BUILD)/cases/perf $(BUILD)/reports
	cp -r tests/cases/workload $(BUILD)/cases/perf/
	sed -f tests/cases/perf/iteration_plus_one.sed tests/cases/workload/expect0.hex > $(BUILD)/cases/perf/workload/expect0.hex
	! cmp -s tests/cases/workload/expect0.hex $(BUILD)/cases/perf/workload/expect0.hex
	$(call run_sim,tb_kearney_icp,$(SYNTH_FILES) tb/tb_port_checker.sv tb/tb_kearney_icp.sv +test=workload \
		+cases=$(BUILD)/cases/perf,$(BUILD)/reports/perf_iteration_plus_one.log); test $$? = 1
	grep -q 'workload frame0 PERF_ITER 0x00000b19  model 0x00000b1a  <>' $(BUILD)/reports/perf_iteration_plus_one.log
	test $$(grep -c '  <>' $(BUILD)/reports/perf_iteration_plus_one.log) = 1
	sed -f tests/cases/perf/pass_end_early.sed rtl/accumulator.sv > $(BUILD)/cases/perf/accumulator.sv
	! cmp -s rtl/accumulator.sv $(BUILD)/cases/perf/accumulator.sv
	$(call run_sim,tb_kearney_icp,$(patsubst rtl/accumulator.sv,$(BUILD)/cases/perf/accumulator.sv,$(SYNTH_FILES)) \
		-DITERATION_TIMING tb/tb_port_checker.sv tb/tb_kearney_icp.sv +test=pivot,$(BUILD)/reports/perf_pass_end_early.log); \
		test $$? = 1
	grep -q 'pivot: iteration timing: pass ends 22 cycles after point 8 of 8, expected 23 after the last' \
		$(BUILD)/reports/perf_pass_end_early.log
	sed -f tests/cases/perf/limit_one_late.sed rtl/control.sv > $(BUILD)/cases/perf/control.sv
	! cmp -s rtl/control.sv $(BUILD)/cases/perf/control.sv
	$(call run_sim,tb_kearney_icp,$(patsubst rtl/control.sv,$(BUILD)/cases/perf/control.sv,$(SYNTH_FILES)) \
		tb/tb_port_checker.sv tb/tb_kearney_icp.sv +test=limits,$(BUILD)/reports/perf_limit_one_late.log); test $$? = 1
	grep -q 'limit7 frame0 RESULT_STATUS 0x00090082  model 0x000b0072  <>' $(BUILD)/reports/perf_limit_one_late.log
	grep -q 'limit7 frame0 PERF_TRACK 0x00000ab0  model 0x0000095b  <>' $(BUILD)/reports/perf_limit_one_late.log
	test $$(grep -c 'limits: limit[0-9]* frame0 differs from the model' $(BUILD)/reports/perf_limit_one_late.log) = 5

# The workload at the largest ITER_LIMIT, the longest track of a full frame, at both grades' core periods. The
# bench must pass and give both figures, which are printed with the first track's counters.
LIMIT_CASE = $(BUILD)/cases/limit31
LIMIT_PERIODS = 12.5 10

limit_run = $(call run_sim,tb_kearney_icp,$(SYNTH_FILES) tb/tb_port_checker.sv tb/tb_kearney_icp.sv +test=workload \
	+cases=$(1) +period_ns=$(2),$(3)) && grep -qx 'BENCH PASS' $(3) && \
	test $$(grep -cE '^FIGURE (iteration|pose_latency)_cycles [0-9]+$$' $(3)) = 2

.PHONY: perf-limit perf-limit-cases

perf-limit:
	rm -rf $(LIMIT_CASE) && mkdir -p $(LIMIT_CASE) $(BUILD)/reports
	$(PYTHON) model/make_cases.py --limit-case $(LIMIT_CASE)
	@for period in $(LIMIT_PERIODS); do \
		$(call limit_run,$(LIMIT_CASE),$$period,$(BUILD)/reports/perf_limit_$$period.log) || exit 1; \
		echo "core_clk $$period ns:"; \
		grep -E '^FIGURE (iteration|pose_latency)_cycles |^PERF_POINT ' $(BUILD)/reports/perf_limit_$$period.log | head -3; \
	done

# the first track's PERF_TRACK one cycle longer than the model gives must fail the register and the latency
perf-limit-cases:
	rm -rf $(BUILD)/cases/limit31_bad && mkdir -p $(BUILD)/cases/limit31_bad $(BUILD)/reports
	$(PYTHON) model/make_cases.py --limit-case $(BUILD)/cases/limit31_bad
	sed -i.kept -f tests/cases/perf/track_plus_one.sed $(BUILD)/cases/limit31_bad/workload/expect0.hex
	! cmp -s $(BUILD)/cases/limit31_bad/workload/expect0.hex.kept $(BUILD)/cases/limit31_bad/workload/expect0.hex
	($(call limit_run,$(BUILD)/cases/limit31_bad,12.5,$(BUILD)/reports/perf_limit_track_plus_one.log)); test $$? = 1
	grep -q 'workload frame0 PERF_TRACK 0x0001580f  model 0x00015810  <>' $(BUILD)/reports/perf_limit_track_plus_one.log
	test $$(grep -c '  <>' $(BUILD)/reports/perf_limit_track_plus_one.log) = 1
	grep -q "pose latency of [0-9]* cycles, the model's track of 88080 cycles" $(BUILD)/reports/perf_limit_track_plus_one.log

# Functional ECO on the routed database, for a change made after the layout
# is frozen. The RTL and test patches in eco/ are applied to a copy of the
# tree, the patched RTL is synthesized with the same script, eco/cones.py
# finds the cones that changed between that netlist and the final one, and
# eco/eco.tcl brings them into the database. The final stage, GDS and views
# then run on the ECO's folder. With no patch in eco/ there is nothing to
# bring in, and the targets stop.

.PHONY: eco-src eco-synth eco-gds eco-xcheck eco-scan-shift eco-check-floorplan-routed eco-clocks \
	eco-stage-margins eco-views

$(BUILD)/digests/eco_src: $(ECO_PATCHES) $(SYNTH_FILES) tb/tb_kearney_icp.sv tb/tb_port_checker.sv FORCE
	@$(call digest,$(ECO_PATCHES) $(SYNTH_FILES) tb/tb_kearney_icp.sv tb/tb_port_checker.sv,)
$(BUILD)/digests/eco_synth: $(ECO_SYNTH_INPUTS) FORCE
	@$(call digest,$(ECO_SYNTH_INPUTS) $(ECO_FILES),$(value run_synth))
$(BUILD)/digests/eco_edits: eco/cones.py $(BUILD)/9_final.v $(ECO)/1_synth.v FORCE
	@$(call digest,eco/cones.py $(BUILD)/9_final.v $(ECO)/1_synth.v,$(ECO_LIBERTY))
$(BUILD)/digests/eco_layout: $(ECO_LAYOUT_INPUTS) FORCE
	@$(call digest,$(ECO_LAYOUT_INPUTS),$(value run_layout))

$(ECO_SRC)/stamp: $(BUILD)/digests/eco_src
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco-src: $(ECO_SRC)/stamp

$(ECO)/tech/tech.tcl: $(TECH)
	$(MAKE) --no-print-directory BUILD=$(ECO) tech

$(ECO)/1_synth.v: $(BUILD)/digests/eco_synth
	mkdir -p $(ECO)/logs $(ECO)/reports
	BUILD=$(ECO) SYNTH_FILES="$(ECO_FILES)" $(call run_synth,eco_1_synth)

eco-synth: $(ECO)/1_synth.v

$(ECO)/edits.tcl: $(BUILD)/digests/eco_edits
	$(PYTHON) eco/cones.py --base $(BUILD)/9_final.v --patched $(ECO)/1_synth.v $(addprefix --liberty ,$(ECO_LIBERTY)) \
		--edits $@.new --report $(ECO)/reports/cones.rpt && mv $@.new $@

$(ECO)/8_eco.odb: $(BUILD)/digests/eco_layout
	ECO_BASE=$(BUILD) ECO_EDITS=$(ECO)/edits.tcl BUILD=$(ECO) $(call run_layout,eco_8_eco,eco/eco.tcl,$(ECO_ALLOW))
	cat $(ECO)/reports/8_eco_record.rpt

eco-gds: $(ECO)/8_eco.odb $(ECO)/tech/tech.tcl
	$(eco_make) gds

# the project's own checks on the ECO's sources and database
eco-xcheck: $(ECO_SRC)/stamp
	mkdir -p $(ECO)/reports
	$(call run_sim,tb_xcheck,$(ECO_FILES) tb/tb_xcheck.sv,$(ECO)/reports/xcheck.log)
	grep -qx 'BENCH PASS' $(ECO)/reports/xcheck.log

eco-scan-shift: eco-gds
	mkdir -p $(ECO)/scan_shift
	$(PYTHON) scripts/scan_chain_lengths.py $(ECO)/reports/3_scan_chains.rpt > $(ECO)/scan_shift/lengths.f
	$(call run_sim,tb_scan_shift,$(ECO)/9_final.v tb/tb_scan_shift.sv $$(cat $(ECO)/scan_shift/lengths.f),\
		$(ECO)/reports/scan_shift.log)
	grep '^chain ' $(ECO)/reports/scan_shift.log
	grep -qx 'BENCH PASS' $(ECO)/reports/scan_shift.log

eco-check-floorplan-routed: eco-gds
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD) --def $(ECO)/9_final.def --routed

eco-clocks: eco-gds
	$(eco_make) clocks

# the base's stage estimates against extraction of the ECO's database
eco-stage-margins: eco-gds $(STAGE_DUMPS)
	$(eco_make) $(ECO)/rc/9_final_extracted_slack.tsv
	$(call rc_report,$(PYTHON) scripts/stage_margins.py --settings $(RC_SETTINGS) \
		--final $(ECO)/rc/9_final_extracted_slack.tsv $(STAGE_DUMPS),$(ECO)/rc/stage_margins.rpt)

eco-views: eco-gds
	$(eco_make) views
