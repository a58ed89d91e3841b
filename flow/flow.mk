BUILD ?= build
# runs repeat exactly only at a fixed thread count
NUM_CORES ?= 6
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/rmc.v
PNR_SDC ?= $(SYNTH_DIR)/rmc.sdc

# The stages are plain OpenROAD scripts. tools/tools.mk names the program
# that runs them.
PNR_RUN ?= openroad -exit -no_init -threads $(NUM_CORES)
IMAGE_RUN ?= openroad -exit -no_init

# steps that only the layout tool knows stand in its own files, as hooks
PNR_HOOK_DIR ?= tools

PNR_DIR = $(BUILD)/pnr
PNR_REPORTS = $(PNR_DIR)/reports
PNR_LOGS = $(PNR_DIR)/logs
export PLATFORM_DIR NUM_CORES SYNTH_NETLIST PNR_SDC PNR_REPORTS PNR_HOOK_DIR

.PHONY: floorplan place cts global-route route eco final gds views images bus-plan congestion layout-image check-floorplan pin-order FORCE
FORCE:

# A stage reruns when the hash of its inputs and command changes, never on a
# new date alone.
define pnr_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

PNR_COMMON = flow/settings/common.tcl flow/read_libraries.tcl flow/read_constraints.tcl $(PNR_SDC) \
  $(wildcard $(PNR_HOOK_DIR)/pnr_options.tcl)

# the warnings of read_sdc for a name that matches nothing
UNMATCHED_CONSTRAINT = WARNING STA-[0-9]+\] .*(not found|does nothing|no valid objects)

# What the routing and ECO stages leave is checked from their reports, and a
# stage that leaves a router violation, or an ECO that leaves a miss, loses
# its database.
STAGE_CHECK_6_2_route = route $(PNR_REPORTS)/6_2_route_route.rpt
STAGE_CHECK_6_3_eco = eco $(PNR_REPORTS)/6_3_eco_eco.rpt

# stage name, script, database read, other inputs
define pnr_stage
$(PNR_DIR)/$(1).sha256: $(if $(3),$(PNR_DIR)/$(3).odb) flow/$(2).tcl $(PNR_COMMON) $(4) FORCE
	$$(call pnr_stamp,$(if $(3),$(PNR_DIR)/$(3).odb) flow/$(2).tcl $(PNR_COMMON) $(4),$$(PNR_RUN))

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).sha256
	@mkdir -p $(PNR_REPORTS) $(PNR_LOGS)
	@rm -f $$@ $(PNR_DIR)/$(1).def
	@echo "pnr: $(1)"
	@start=$$$$(date +%s); \
	PNR_IN=$(PNR_DIR)/$(3) PNR_OUT=$(PNR_DIR)/$(1) $$(PNR_RUN) flow/$(2).tcl > $(PNR_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(PNR_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(PNR_LOGS)/$(1).time
	@test -f $$@ || { echo "pnr: $(1) wrote no database"; exit 1; }
	@! grep -E "$$(UNMATCHED_CONSTRAINT)" $(PNR_LOGS)/$(1).log \
	  || { echo "pnr: $(1): a constraint names an object that the design lacks"; rm -f $$@; exit 1; }
	$$(if $$(STAGE_CHECK_$(1)),@python3 scripts/check_stage_report.py $$(STAGE_CHECK_$(1)) \
	  > $(PNR_LOGS)/$(1)_check.log || { cat $(PNR_LOGS)/$(1)_check.log; rm -f $$@ $(PNR_DIR)/$(1).def; exit 1; })

$(PNR_DIR)/$(1).def: $(PNR_DIR)/$(1).odb ;
endef

$(eval $(call pnr_stage,1_floorplan,floorplan,,$(SYNTH_NETLIST) flow/settings/floorplan.tcl \
  flow/power_grid.tcl flow/settings/power_grid.tcl $(wildcard flow/pins/*.txt)))
$(eval $(call pnr_stage,2_scan_swap,scan_swap,1_floorplan,flow/settings/scan.tcl))
$(eval $(call pnr_stage,3_scan_stitch,scan_stitch,2_scan_swap,flow/settings/scan.tcl))
$(eval $(call pnr_stage,4_place,place,3_scan_stitch,flow/settings/place.tcl flow/share_ties.tcl flow/report_timing.tcl))
$(eval $(call pnr_stage,5_cts,cts,4_place,flow/settings/cts.tcl flow/settings/scan.tcl flow/scan_reorder.tcl flow/clock_arrival.tcl flow/report_timing.tcl \
  flow/report_clock.tcl $(wildcard $(PNR_HOOK_DIR)/pnr_cts.tcl)))
$(eval $(call pnr_stage,6_1_groute,global_route,5_cts,flow/settings/route.tcl flow/report_timing.tcl \
  flow/clock_arrival.tcl flow/report_clock.tcl flow/report_congestion.tcl))
$(eval $(call pnr_stage,6_2_route,detail_route,6_1_groute,flow/settings/route.tcl flow/report_timing.tcl \
  flow/clock_arrival.tcl flow/report_clock.tcl $(wildcard $(PNR_HOOK_DIR)/pnr_route.tcl)))
$(eval $(call pnr_stage,6_3_eco,eco,6_2_route,flow/settings/route.tcl flow/settings/eco.tcl flow/report_timing.tcl \
  flow/clock_arrival.tcl flow/report_clock.tcl $(wildcard $(PNR_HOOK_DIR)/pnr_eco.tcl)))
$(eval $(call pnr_stage,6_final,finish,6_3_eco,flow/settings/finish.tcl flow/report_timing.tcl \
  flow/clock_arrival.tcl flow/report_clock.tcl))

# global route of the placement, to judge congestion and wire delay
$(PNR_DIR)/congestion.sha256: $(PNR_DIR)/4_place.odb flow/congestion.tcl flow/settings/route.tcl \
    flow/report_timing.tcl $(PNR_COMMON) FORCE
	$(call pnr_stamp,$(filter-out FORCE,$^),$(PNR_RUN))

$(PNR_REPORTS)/congestion.rpt: $(PNR_DIR)/congestion.sha256
	@mkdir -p $(PNR_REPORTS) $(PNR_LOGS)
	@echo "pnr: global route of the placement"
	@start=$$(date +%s); \
	PNR_IN=$(PNR_DIR)/4_place PNR_OUT=$(PNR_DIR)/4_place_groute $(PNR_RUN) flow/congestion.tcl \
	  > $(PNR_LOGS)/4_place_groute.log 2>&1 || { tail -20 $(PNR_LOGS)/4_place_groute.log; exit 1; }; \
	echo "4_place_groute $$(( $$(date +%s) - start )) s" > $(PNR_LOGS)/4_place_groute.time

$(PNR_DIR)/6_final.v $(PNR_DIR)/6_final.spef: $(PNR_DIR)/6_final.odb ;

# GDS: the routed DEF with the kit's cell layouts merged in
PNR_VT = R L SL
PNR_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(PNR_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(addprefix $(PLATFORM_DIR)/lef/,fakeregfile_64x64.lef fakeram_256x64.lef fakeram7_64x256.lef)
PNR_CELL_GDS = $(foreach vt,$(PNR_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# the memories and register files have no layout in the kit
GDS_ALLOW_EMPTY = ^fake

$(PNR_DIR)/6_final_gds.sha256: $(PNR_DIR)/6_final.def flow/merge_gds.py FORCE
	$(call pnr_stamp,$(PNR_DIR)/6_final.def flow/merge_gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(PNR_LEFS) \
	  $(PNR_CELL_GDS),$(GDS_ALLOW_EMPTY))

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final_gds.sha256
	@echo "pnr: GDS"
	@rm -f $@
	@klayout -zz -r flow/merge_gds.py -rd def_file=$(PNR_DIR)/6_final.def -rd out_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(PNR_LEFS)" \
	  -rd gds_files="$(PNR_CELL_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  > $(PNR_LOGS)/6_final_gds.log 2>&1 || { tail -20 $(PNR_LOGS)/6_final_gds.log; exit 1; }

gds: $(PNR_DIR)/6_final.gds

# pictures: the final layout, and the congestion of the global route
$(PNR_DIR)/layout.png: $(PNR_DIR)/6_final.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_PIXELS=600 $(IMAGE_RUN) flow/image.tcl \
	  > $(PNR_LOGS)/layout_image.log 2>&1 || { tail -20 $(PNR_LOGS)/layout_image.log; exit 1; }

$(PNR_DIR)/congestion.png: $(PNR_DIR)/6_1_groute.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_PIXELS=600 \
	  IMAGE_GCELLS=$(PNR_REPORTS)/6_1_groute_gcells.tsv.gz $(IMAGE_RUN) flow/image.tcl \
	  > $(PNR_LOGS)/congestion_image.log 2>&1 || { tail -20 $(PNR_LOGS)/congestion_image.log; exit 1; }

images: $(PNR_DIR)/layout.png $(PNR_DIR)/congestion.png

# stations, layers and stage slack of the wide buses, from the routed layout
$(PNR_REPORTS)/bus_plan.sha256: $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.spef $(PNR_SDC) scripts/bus_plan.tcl \
    $(PNR_COMMON) FORCE
	$(call pnr_stamp,$(filter-out FORCE,$^),$(PNR_RUN))

$(PNR_REPORTS)/bus_plan.rst: $(PNR_REPORTS)/bus_plan.sha256
	@echo "pnr: bus plan"
	@BUS_DEF=$(PNR_DIR)/6_final.def BUS_SPEF=$(PNR_DIR)/6_final.spef BUS_SDC=$(PNR_SDC) BUS_REPORT=$@ \
	  $(PNR_RUN) scripts/bus_plan.tcl > $(PNR_LOGS)/bus_plan.log 2>&1 || { tail -20 $(PNR_LOGS)/bus_plan.log; exit 1; }

bus-plan: $(PNR_REPORTS)/bus_plan.rst

# hand-off views, each corner's timing in a session of its own
VIEWS_DIR = $(BUILD)/views
VIEW_CORNERS = ss tt ff

# The views' timing leaves the input drivers to the design that takes the
# block, so their constraints drop set_driving_cell. This file sources the
# sign-off procs and stays out of the views.
VIEW_SDC = $(PNR_DIR)/views_input.sdc

$(VIEW_SDC): $(PNR_SDC)
	@mkdir -p $(@D)
	{ echo "# generated by flow/flow.mk from $(PNR_SDC), without set_driving_cell"; \
	  sed -e '/^# generated by/d' -e '/set_driving_cell/d' $<; } > $@

# every corner reads the final stage's extraction, which is the view
$(VIEWS_DIR)/rmc.spef: $(PNR_DIR)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/rmc.gds: $(PNR_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

VIEW_INPUTS = $(PNR_DIR)/6_final.odb $(VIEWS_DIR)/rmc.spef $(VIEW_SDC) flow/views.tcl $(PNR_COMMON)

# the drivers of the block's inputs, which its own port slack counts with; the
# clock keeps an ideal edge, as in the design that takes the block
VIEW_DRIVERS = $(PNR_DIR)/views_drivers.sdc

$(VIEW_DRIVERS): $(PNR_SDC)
	@mkdir -p $(@D)
	{ echo "# generated by flow/flow.mk from $(PNR_SDC), the drivers of the inputs but the clock"; \
	  sed -n -e 's/\[all_inputs\]/[all_inputs -no_clocks]/' -e '/^set_driving_cell .*-no_clocks/p' $<; } > $@
	@grep -q '^set_driving_cell' $@ || { echo "views: $(PNR_SDC) sets no driver of the data inputs"; rm -f $@; exit 1; }

# A timing view is written from the views' own constraints, and its arcs are
# then moved onto the block's derated port slack (flow/views.tcl says why):
# the model as written, the block's slack, the design that takes the model,
# and the model's slack in it stay in the build folder.
VIEW_LIB_INPUTS = $(PNR_DIR)/6_final.odb $(VIEWS_DIR)/rmc.spef $(VIEWS_DIR)/rmc.sdc $(VIEWS_DIR)/rmc.lef $(VIEW_DRIVERS) \
  flow/views.tcl flow/view_timing.tcl flow/view_derate.py $(PNR_COMMON)

define view_corner
$(PNR_DIR)/views_$(1).sha256: $(VIEW_LIB_INPUTS) FORCE
	$$(call pnr_stamp,$(VIEW_LIB_INPUTS),$$(PNR_RUN) $(1))

$(VIEWS_DIR)/rmc_$(1).lib: $(PNR_DIR)/views_$(1).sha256
	@echo "pnr: timing view of corner $(1)"
	@rm -f $(PNR_DIR)/views_$(1)_written.lib $(PNR_DIR)/views_$(1)_block.txt $(PNR_DIR)/views_$(1)_model.txt
	@VIEW_CORNERS=$(1) VIEW_LIB=$(PNR_DIR)/views_$(1)_written.lib VIEW_SDC=$(VIEWS_DIR)/rmc.sdc \
	  VIEW_SPEF=$(VIEWS_DIR)/rmc.spef PNR_IN=$(PNR_DIR)/6_final VIEW_DRIVERS=$(VIEW_DRIVERS) \
	  VIEW_FIGURES=$(PNR_DIR)/views_$(1)_block.txt VIEW_WRAPPER=$(PNR_DIR)/views_$(1)_parent \
	  $$(PNR_RUN) flow/views.tcl > $(PNR_LOGS)/views_$(1).log 2>&1 || { tail -20 $(PNR_LOGS)/views_$(1).log; exit 1; }
	@VIEW_CORNERS=$(1) VIEW_LIB=$(PNR_DIR)/views_$(1)_written.lib VIEW_LEF=$(VIEWS_DIR)/rmc.lef \
	  VIEW_WRAPPER=$(PNR_DIR)/views_$(1)_parent VIEW_FIGURES=$(PNR_DIR)/views_$(1)_model.txt \
	  $$(PNR_RUN) flow/view_timing.tcl > $(PNR_LOGS)/views_$(1)_timing.log 2>&1 \
	  || { tail -20 $(PNR_LOGS)/views_$(1)_timing.log; exit 1; }
	@python3 flow/view_derate.py --model $(PNR_DIR)/views_$(1)_written.lib --block $(PNR_DIR)/views_$(1)_block.txt \
	  --timed $(PNR_DIR)/views_$(1)_model.txt --out $$@.new > $(PNR_LOGS)/views_$(1)_derate.log 2>&1 \
	  || { cat $(PNR_LOGS)/views_$(1)_derate.log; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $(PNR_LOGS)/views_$(1)_derate.log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner))))

# port delays as numbers, from a session with every corner loaded
VIEW_NUMBERS_SDC = $(PNR_DIR)/views_numbers.sdc

$(PNR_DIR)/views_numbers.sha256: $(VIEW_INPUTS) FORCE
	$(call pnr_stamp,$(VIEW_INPUTS),$(PNR_RUN) $(VIEW_CORNERS))

$(VIEW_NUMBERS_SDC): $(PNR_DIR)/views_numbers.sha256
	@echo "pnr: view constraints"
	@VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_SDC_OUT=$@ VIEW_SDC=$(VIEW_SDC) VIEW_SPEF=$(VIEWS_DIR)/rmc.spef \
	  PNR_IN=$(PNR_DIR)/6_final $(PNR_RUN) flow/views.tcl > $(PNR_LOGS)/views_constraints.log 2>&1 \
	  || { tail -20 $(PNR_LOGS)/views_constraints.log; exit 1; }

# The abstract session reads those constraints back and writes them into the
# views.
$(PNR_DIR)/views_abstract.sha256: $(PNR_DIR)/6_final.odb $(VIEW_NUMBERS_SDC) flow/abstract.tcl flow/settings/finish.tcl \
    $(PNR_COMMON) FORCE
	$(call pnr_stamp,$(filter-out FORCE,$^),$(PNR_RUN))

$(VIEWS_DIR)/rmc.lef $(VIEWS_DIR)/rmc.v $(VIEWS_DIR)/rmc.sdc &: $(PNR_DIR)/views_abstract.sha256
	@echo "pnr: abstract, netlist and constraints"
	@VIEW_SDC=$(VIEW_NUMBERS_SDC) VIEW_OUT=$(VIEWS_DIR)/rmc PNR_IN=$(PNR_DIR)/6_final \
	  $(PNR_RUN) flow/abstract.tcl > $(PNR_LOGS)/views_abstract.log 2>&1 \
	  || { tail -20 $(PNR_LOGS)/views_abstract.log; exit 1; }

# Mode shift: the same steps on the shift constraints, which hold scan_en at 1
# and clock the block at the shift frequency. The timing views are of mode
# func only.
PNR_SDC_SHIFT ?= $(SYNTH_DIR)/rmc_shift.sdc
VIEW_SDC_SHIFT = $(PNR_DIR)/views_input_shift.sdc
VIEW_NUMBERS_SDC_SHIFT = $(PNR_DIR)/views_numbers_shift.sdc

$(VIEW_SDC_SHIFT): $(PNR_SDC_SHIFT)
	@mkdir -p $(@D)
	{ echo "# generated by flow/flow.mk from $(PNR_SDC_SHIFT), without set_driving_cell"; \
	  sed -e '/^# generated by/d' -e '/set_driving_cell/d' $<; } > $@

VIEW_INPUTS_SHIFT = $(PNR_DIR)/6_final.odb $(VIEWS_DIR)/rmc.spef $(VIEW_SDC_SHIFT) flow/views.tcl $(PNR_COMMON)

$(PNR_DIR)/views_numbers_shift.sha256: $(VIEW_INPUTS_SHIFT) FORCE
	$(call pnr_stamp,$(VIEW_INPUTS_SHIFT),$(PNR_RUN) $(VIEW_CORNERS))

$(VIEW_NUMBERS_SDC_SHIFT): $(PNR_DIR)/views_numbers_shift.sha256
	@echo "pnr: view constraints, mode shift"
	@VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_SDC_OUT=$@ VIEW_SDC=$(VIEW_SDC_SHIFT) VIEW_SPEF=$(VIEWS_DIR)/rmc.spef \
	  PNR_IN=$(PNR_DIR)/6_final $(PNR_RUN) flow/views.tcl > $(PNR_LOGS)/views_constraints_shift.log 2>&1 \
	  || { tail -20 $(PNR_LOGS)/views_constraints_shift.log; exit 1; }

$(PNR_DIR)/views_shift.sha256: $(PNR_DIR)/6_final.odb $(VIEW_NUMBERS_SDC_SHIFT) flow/view_sdc.tcl $(PNR_COMMON) FORCE
	$(call pnr_stamp,$(filter-out FORCE,$^),$(PNR_RUN))

$(VIEWS_DIR)/rmc_shift.sdc: $(PNR_DIR)/views_shift.sha256
	@echo "pnr: constraints of mode shift"
	@VIEW_SDC=$(VIEW_NUMBERS_SDC_SHIFT) VIEW_SDC_OUT=$@ PNR_IN=$(PNR_DIR)/6_final \
	  $(PNR_RUN) flow/view_sdc.tcl > $(PNR_LOGS)/views_shift.log 2>&1 \
	  || { tail -20 $(PNR_LOGS)/views_shift.log; exit 1; }

VIEW_FILES = rmc.gds rmc.lef rmc.v rmc.sdc rmc_shift.sdc rmc.spef $(foreach corner,$(VIEW_CORNERS),rmc_$(corner).lib)
views: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))

# read-back of the views against the port budgets of the interface specification
VIEWS_CHECK = python3 scripts/check_views.py --corners "$(VIEW_CORNERS)" --run "$(PNR_RUN)" \
  --budgets doc/interface.rst --files "$(VIEW_FILES)"
.PHONY: check-views check-views-bad-input
check-views: views
	$(VIEWS_CHECK) --views $(VIEWS_DIR) --work $(BUILD)/views_check

# the same check on views with one setup arc made longer than its budget, on
# views whose shift constraints hold scan_en as mode func does, and on views
# whose fast corner is the model as write_timing_model wrote it, without the
# derate, which must fail the comparison with the block's own slack alone
check-views-bad-input: views
	@rm -rf $(BUILD)/views_bad && mkdir -p $(BUILD)/views_bad
	@for file in $(VIEW_FILES); do ln -s $(abspath $(VIEWS_DIR))/$$file $(BUILD)/views_bad/$$file; done
	@rm $(BUILD)/views_bad/rmc_ss.lib
	sed -f tests/cases/bad_views/setup_arc.sed $(VIEWS_DIR)/rmc_ss.lib > $(BUILD)/views_bad/rmc_ss.lib
	@{ $(VIEWS_CHECK) --views $(BUILD)/views_bad --work $(BUILD)/views_bad_check > $(BUILD)/views_bad.txt; \
	  test $$? -eq 1; } || { cat $(BUILD)/views_bad.txt; echo "check-views passed a setup arc over budget"; exit 1; }
	grep -E '^MISS  port budget ss: east_cmd_ready setup' $(BUILD)/views_bad.txt
	@rm -rf $(BUILD)/views_bad_shift && mkdir -p $(BUILD)/views_bad_shift
	@for file in $(VIEW_FILES); do ln -s $(abspath $(VIEWS_DIR))/$$file $(BUILD)/views_bad_shift/$$file; done
	@rm $(BUILD)/views_bad_shift/rmc_shift.sdc
	sed -f tests/cases/bad_views/shift_mode.sed $(VIEWS_DIR)/rmc_shift.sdc > $(BUILD)/views_bad_shift/rmc_shift.sdc
	@{ $(VIEWS_CHECK) --views $(BUILD)/views_bad_shift --work $(BUILD)/views_bad_shift_check \
	  > $(BUILD)/views_bad_shift.txt; test $$? -eq 1; } \
	  || { cat $(BUILD)/views_bad_shift.txt; echo "check-views passed shift constraints in mode func"; exit 1; }
	grep -E '^MISS  shift sdc mode: scan_en held at 0, not 1' $(BUILD)/views_bad_shift.txt
	@rm -rf $(BUILD)/views_bad_derate && mkdir -p $(BUILD)/views_bad_derate
	@for file in $(VIEW_FILES); do ln -s $(abspath $(VIEWS_DIR))/$$file $(BUILD)/views_bad_derate/$$file; done
	@rm $(BUILD)/views_bad_derate/rmc_ff.lib
	cp $(PNR_DIR)/views_ff_written.lib $(BUILD)/views_bad_derate/rmc_ff.lib
	@{ $(VIEWS_CHECK) --views $(BUILD)/views_bad_derate --work $(BUILD)/views_bad_derate_check \
	  > $(BUILD)/views_bad_derate.txt; test $$? -eq 1; } \
	  || { cat $(BUILD)/views_bad_derate.txt; echo "check-views passed a view without the derate"; exit 1; }
	@test "$$(grep -c '^MISS' $(BUILD)/views_bad_derate.txt)" -eq 1 \
	  || { cat $(BUILD)/views_bad_derate.txt; echo "check-views failed a view without the derate on more than the comparison"; exit 1; }
	grep -E '^MISS  view against block ff: [0-9]+ of [0-9]+ port arcs differ' $(BUILD)/views_bad_derate.txt

floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/4_place.odb
cts: $(PNR_DIR)/5_cts.odb
global-route: $(PNR_DIR)/6_1_groute.odb
route: $(PNR_DIR)/6_2_route.odb
eco: $(PNR_DIR)/6_3_eco.odb
final: $(PNR_DIR)/6_final.odb
congestion: $(PNR_REPORTS)/congestion.rpt
layout-image: $(PNR_DIR)/layout.png

check-floorplan: $(PNR_DIR)/1_floorplan.def $(PNR_DIR)/4_place.def
	python3 scripts/check_floorplan.py --floorplan $(PNR_DIR)/1_floorplan.def \
	  --placed $(PNR_DIR)/4_place.def --chains $(PNR_REPORTS)/scan_chains.rpt

# scan chains of the final layout, in the order that the clock tree stage gave them
.PHONY: check-layout
check-layout: $(PNR_DIR)/1_floorplan.def $(PNR_DIR)/6_final.def
	python3 scripts/check_floorplan.py --floorplan $(PNR_DIR)/1_floorplan.def \
	  --placed $(PNR_DIR)/6_final.def --chains $(PNR_REPORTS)/scan_chains_cts.rpt

# standard cells and hold buffers of a layout against the targets of the release
COUNT_DEF ?= $(PNR_DIR)/6_final.def
MAX_HOLD_BUFFERS ?= 9500
MAX_CELL_AREA ?= 17600
.PHONY: count-cells
count-cells: $(COUNT_DEF)
	python3 scripts/count_cells.py $(COUNT_DEF) $(addprefix --lef ,$(PNR_LEFS)) \
	  --max-hold $(MAX_HOLD_BUFFERS) --max-area $(MAX_CELL_AREA)

pin-order:
	tclsh flow/pin_order.tcl

# share of SLVT cells in the final netlist
VT_NETLIST ?= $(PNR_DIR)/6_final.v
.PHONY: vt-share
vt-share: $(VT_NETLIST)
	python3 scripts/check_vt_share.py $(VT_NETLIST)
