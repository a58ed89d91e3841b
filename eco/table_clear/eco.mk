# Release 1.2: the table clear as a functional ECO on the routed database of
# release 1.1. The RTL and bench patches apply to a copy, the copy is
# synthesized with the base's script, and the layout stage patches the base's
# final database.
ECO_BUILD = $(BUILD)/eco/table_clear
ECO_SRC = $(ECO_BUILD)/src
ECO_PNR = $(ECO_BUILD)/pnr
ECO_PATCHES = eco/table_clear/rtl.patch eco/table_clear/bench.patch
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BASE_FILES = $(RTL_FILES) $(wildcard tb/*.sv tb/macros/*.sv tb/scan/*.sv tb/xcheck/*.sv) $(wildcard model/*.m)

.PHONY: clear-source clear-synth clear-patch clear clear-gds clear-views clear-own-checks clear-model clear-image

$(ECO_BUILD)/source.sha256: FORCE
	$(call content_stamp,$(ECO_BASE_FILES) $(ECO_PATCHES) design.json eco/table_clear/runs.txt scripts/eco_design.py,)

$(ECO_SRC)/design.json: $(ECO_BUILD)/source.sha256
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents $(ECO_BASE_FILES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py --design design.json --source $(ECO_SRC) --runs eco/table_clear/runs.txt --out $@

clear-source: $(ECO_SRC)/design.json

# the patched RTL through the base's synthesis script
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)"

$(ECO_BUILD)/synth/rmc.v: $(ECO_SRC)/design.json FORCE
	@$(ECO_MAKE) synth

clear-synth: $(ECO_BUILD)/synth/rmc.v

# the patch: changed cones cut at proved nets, and proved against the new netlist
ECO_LIBS = $(call slow_libs,R L SL) $(MACRO_LIBS)

$(ECO_BUILD)/cut/inputs.sha256: $(ECO_BUILD)/synth/rmc.v $(PNR_DIR)/6_final.v FORCE
	$(call content_stamp,$(ECO_BUILD)/synth/rmc.v $(PNR_DIR)/6_final.v scripts/eco_cut.py $(ECO_PROOF_FILES) \
	  $(ECO_LIBS),$(ECO_PROOF_VERSION))

$(ECO_BUILD)/cut/patch.tcl: $(ECO_BUILD)/cut/inputs.sha256
	@echo "eco: patch of the table clear"
	@rm -f $@
	$(ECO_PROOF) $(ECO_BUILD)/synth/rmc.v $(PNR_DIR)/6_final.v $(ECO_BUILD)/cut eco_clear $(ECO_LIBS) \
	  > $(ECO_BUILD)/cut.log 2>&1 || { tail -20 $(ECO_BUILD)/cut.log; exit 1; }
	@tail -3 $(ECO_BUILD)/cut.log

clear-patch: $(ECO_BUILD)/cut/patch.tcl

# the layout stage on the base's final database
ECO_STAGE_INPUTS = $(PNR_DIR)/6_final.odb $(ECO_BUILD)/cut/patch.tcl eco/table_clear/eco.tcl $(PNR_COMMON) \
  flow/settings/route.tcl flow/settings/eco.tcl flow/settings/scan.tcl flow/settings/finish.tcl flow/scan_reorder.tcl \
  flow/report_timing.tcl flow/report_clock.tcl $(wildcard $(PNR_HOOK_DIR)/pnr_eco.tcl)

$(ECO_PNR)/6_final.sha256: $(ECO_STAGE_INPUTS) FORCE
	$(call pnr_stamp,$(ECO_STAGE_INPUTS),$(PNR_RUN))

$(ECO_PNR)/6_final.odb: $(ECO_PNR)/6_final.sha256
	@mkdir -p $(ECO_PNR)/reports $(ECO_PNR)/logs
	@rm -f $@ $(ECO_PNR)/6_final.def $(ECO_PNR)/6_final.v $(ECO_PNR)/6_final.spef
	@echo "pnr: table clear ECO"
	@start=$$(date +%s); \
	PNR_IN=$(PNR_DIR)/6_final PNR_OUT=$(ECO_PNR)/6_final PNR_REPORTS=$(ECO_PNR)/reports \
	  ECO_PATCH=$(ECO_BUILD)/cut/patch.tcl $(PNR_RUN) eco/table_clear/eco.tcl > $(ECO_PNR)/logs/6_final.log 2>&1 \
	  || { tail -20 $(ECO_PNR)/logs/6_final.log; exit 1; }; \
	echo "6_final $$(( $$(date +%s) - start )) s" > $(ECO_PNR)/logs/6_final.time
	@test -f $@ || { echo "pnr: the ECO wrote no database"; exit 1; }
	@python3 scripts/check_stage_report.py eco $(ECO_PNR)/reports/6_final_eco.rpt > $(ECO_PNR)/logs/6_final_check.log \
	  || { cat $(ECO_PNR)/logs/6_final_check.log; rm -f $@ $(ECO_PNR)/6_final.def; exit 1; }
	@cp $(PNR_DIR)/1_floorplan.def $(ECO_PNR)/1_floorplan.def

$(ECO_PNR)/6_final.def $(ECO_PNR)/6_final.v $(ECO_PNR)/6_final.spef: $(ECO_PNR)/6_final.odb ;

clear: $(ECO_PNR)/6_final.odb

# GDS, views and own checks of the patched block, by the base's rules with the
# ECO's build folder, its final files taken as made. Make then never renews
# the views' copy of the extraction on account of a newer one, so that copy
# goes whenever it differs.
ECO_FINAL_MAKE = $(ECO_MAKE) $(foreach file,odb def v spef,-o $(ECO_PNR)/6_final.$(file)) \
  -o $(ECO_PNR)/1_floorplan.def
ECO_VIEW_SPEF = cmp -s $(ECO_PNR)/6_final.spef $(ECO_BUILD)/views/rmc.spef || rm -f $(ECO_BUILD)/views/rmc.spef

clear-gds: clear
	@$(ECO_FINAL_MAKE) gds

clear-views: clear
	@$(ECO_VIEW_SPEF)
	@$(ECO_FINAL_MAKE) views

ECO_OWN_CHECKS = scan-sim xcheck vt-share check-layout count-cells check-views

clear-own-checks: clear-gds
	@$(ECO_VIEW_SPEF)
	@failed=""; for check in $(ECO_OWN_CHECKS); do \
	  echo "== eco $$check"; $(ECO_FINAL_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO own checks failed:$$failed"; exit 1; fi; echo "ECO own checks passed"

# the protocol model with the clear
clear-model: $(ECO_SRC)/design.json
	@$(MAKE) --no-print-directory -f model/model.mk MODEL_BUILD=$(ECO_BUILD)/model \
	  MODEL_SOURCE=$(ECO_SRC)/model model

# the patched layout with the cells of the patch marked
$(ECO_PNR)/layout.png: $(ECO_PNR)/6_final.def scripts/mark_cells.py
	python3 scripts/mark_cells.py --def $< --out $@ --mark 'eco_clear_*' --mark 'cfg.clear_pending_q*' \
	  --mark 'cfg.clear_running_q*' $(addprefix --lef $(PLATFORM_DIR)/lef/,fakeregfile_64x64.lef fakeram_256x64.lef \
	  fakeram7_64x256.lef)

clear-image: $(ECO_PNR)/layout.png
