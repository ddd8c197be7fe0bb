SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE test signoff signoff-tile signoff-top handoff handoff-check bench early check-floorplan synth-tile place-tile views-tile flow-tile \
	report-tile cts-tile route-tile final-tile gds-tile picture-tile views-placed-tile synth-top gplace-top place-top check-floorplan-top bench-tile bench-top early-tile early-top clean-tile

include flow/common/flow.mk

TILE := $(BUILD)/agu_tile
TOP := $(BUILD)/agu_top
SIGNOFF_OUT := $(BUILD)/signoff

# tile synthesis
TILE_RTL = $(shell tclsh flow/common/rtl_files.tcl agu_tile rtl)
TILE_SDC := constraints/agu_tile_func.sdc constraints/agu_tile_shift.sdc constraints/agu_tile_ports.sdc
TILE_ORFS := $(abspath $(TILE)/orfs)
TILE_ORFS_RESULTS := $(TILE_ORFS)/results/asap7/agu_tile/base

$(TILE)/synth.sha: FORCE
	$(call content_stamp,$@,$(TILE_RTL) $(TILE_SDC) flow/agu_tile/config.mk flow/common/flow.mk flow/common/rtl_files.tcl)

$(TILE)/synth.v: $(TILE)/synth.sha
	@mkdir -p $(TILE)/logs
	@echo "stage agu_tile/synth"
	@rm -rf $(TILE_ORFS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/agu_tile/config.mk) \
	  WORK_HOME=$(TILE_ORFS) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" synth \
	  > $(TILE)/logs/synth.log 2>&1 || { tail -n 30 $(TILE)/logs/synth.log; exit 1; }; \
	echo "runtime agu_tile/synth $$(( $$(date +%s) - start )) s" | tee $(TILE)/logs/synth.time
	@mkdir -p $(TILE)/reports && cp $(TILE_ORFS)/reports/asap7/agu_tile/base/synth_stat.txt $(TILE)/reports/synth_stat.txt
	@cp $(TILE_ORFS_RESULTS)/1_2_yosys.v $@

# tile stages: $(1) reads the database $(2); $(3) lists its other inputs
define tile_stage
$(TILE)/$(1).sha: $(TILE)/$(2) FORCE
	$$(call content_stamp,$$@,$(TILE)/$(2) flow/agu_tile/$(1).tcl flow/common/flow.tcl $(3))

$(TILE)/$(1).odb: $(TILE)/$(1).sha
	$$(call openroad_stage,agu_tile,$(1))
endef

$(eval $(call tile_stage,floorplan,synth.v,))
$(eval $(call tile_stage,pins,floorplan.odb,))
$(eval $(call tile_stage,grid,pins.odb,))
$(eval $(call tile_stage,scan,grid.odb,))
$(eval $(call tile_stage,gplace,scan.odb,$(TILE_SDC)))
$(eval $(call tile_stage,clone,gplace.odb,$(TILE_SDC) flow/common/clone.tcl))
$(eval $(call tile_stage,stitch,clone.odb,$(TILE_SDC)))
$(eval $(call tile_stage,place,stitch.odb,$(TILE_SDC)))
$(eval $(call tile_stage,cts,place.odb,$(TILE_SDC)))
$(eval $(call tile_stage,route,cts.odb,$(TILE_SDC)))

# the final database, with its DEF and netlist, under the names that sign-off reads
$(TILE)/final.sha: $(TILE)/route.odb FORCE
	$(call content_stamp,$@,$(TILE)/route.odb flow/agu_tile/final.tcl flow/common/flow.tcl)

$(TILE)/6_final.odb: $(TILE)/final.sha
	$(call openroad_stage,agu_tile,final)

$(TILE)/6_final.def $(TILE)/6_final.v: $(TILE)/6_final.odb

# layout stream of the final DEF with the kit's cell layouts as instances. the
# technology file names its LEFs relative to the DEF's folder, or KLayout
# drops the vias with only a warning.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
TILE_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_CELL_GDS := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE)/gds.sha: $(TILE)/6_final.odb FORCE
	$(call content_stamp,$@,$(TILE)/6_final.def $(TILE_LEFS) $(TILE_CELL_GDS) $(KIT_DIR)/KLayout/asap7.lyt)

$(TILE)/6_final.gds: $(TILE)/gds.sha
	@echo "stage agu_tile/gds"
	@start=$$(date +%s); \
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(TILE)/klayout.lyt --lef-files $(TILE_LEFS) --reference-dir $(TILE) && \
	klayout -zz -rd design_name=agu_tile -rd in_def=$(TILE)/6_final.def -rd in_files="$(TILE_CELL_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(TILE)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE)/logs/gds.log 2>&1 || { tail -n 30 $(TILE)/logs/gds.log; exit 1; }; \
	echo "runtime agu_tile/gds $$(( $$(date +%s) - start )) s" | tee $(TILE)/logs/gds.time

# layout picture of the routed tile
$(TILE)/final.png: $(TILE)/6_final.odb flow/agu_tile/final_picture.tcl
	env BUILD=$(BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui -exit flow/agu_tile/final_picture.tcl \
	  > $(TILE)/logs/final_picture.log 2>&1 || { tail -n 30 $(TILE)/logs/final_picture.log; exit 1; }

# timing, area and flavour figures of a placed database
$(TILE)/reports/%.sha: $(TILE)/%.odb FORCE
	$(call content_stamp,$@,$(TILE)/$*.odb flow/agu_tile/report.tcl flow/common/flow.tcl $(TILE_SDC))

$(TILE)/reports/%.rpt: $(TILE)/reports/%.sha
	$(call openroad_stage,agu_tile,report,REPORT_STAGE=$*)
	@mv $(TILE)/logs/report.log $(TILE)/logs/report_$*.log

# views for the top, one openroad session a corner. the routed tile's views in
# views/ serve sign-off and hand-off. CI writes views_placed/ from the placed
# tile, with estimated parasitics and ideal clocks, and synthesizes and places
# the top against those.
TILE_CORNERS := $(SLOW_CORNER) $(TYPICAL_CORNER) $(FAST_CORNER)
TILE_VIEWS := $(TILE)/views/agu_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE)/views/agu_tile_$(corner).lib)
TILE_PLACED_VIEWS := $(TILE)/views_placed/agu_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE)/views_placed/agu_tile_$(corner).lib)

# views in folder $(1) from the database $(2); logs of the placed views end in _placed
define tile_views
$(TILE)/$(1)/views.sha: $(TILE)/$(2).odb FORCE
	$$(call content_stamp,$$@,$(TILE)/$(2).odb flow/agu_tile/abstract.tcl flow/agu_tile/model.tcl flow/common/flow.tcl $(TILE_SDC))

$(TILE)/$(1)/agu_tile.lef: $(TILE)/$(1)/views.sha
	$$(call openroad_stage,agu_tile,abstract,VIEW_STAGE=$(2) VIEW_DIR=$(1))
	$(if $(3),@mv $(TILE)/logs/abstract.log $(TILE)/logs/abstract$(3).log)

$(TILE)/$(1)/agu_tile_%.lib: $(TILE)/$(1)/views.sha
	$$(call openroad_stage,agu_tile,model,VIEW_CORNER=$$* VIEW_STAGE=$(2) VIEW_DIR=$(1))
	@mv $(TILE)/logs/model.log $(TILE)/logs/model_$$*$(3).log
endef

$(eval $(call tile_views,views,6_final,))
$(eval $(call tile_views,views_placed,place,_placed))

synth-tile: $(TILE)/synth.v
flow-tile: $(TILE)/stitch.odb $(TILE)/reports/stitch.rpt
place-tile: $(TILE)/place.odb $(TILE)/reports/place.rpt
report-tile: $(TILE)/reports/place.rpt
cts-tile: $(TILE)/cts.odb $(TILE)/reports/cts.rpt
route-tile: $(TILE)/route.odb $(TILE)/reports/route.rpt
final-tile: $(TILE)/6_final.odb $(TILE)/reports/6_final.rpt
gds-tile: $(TILE)/6_final.gds
picture-tile: $(TILE)/final.png
views-tile: $(TILE_VIEWS)
views-placed-tile: $(TILE_PLACED_VIEWS)

clean-tile:
	rm -rf $(TILE)

# top level, whose rules are in flow/agu_top/top.mk
synth-top: $(TOP)/synth.v
gplace-top: $(TOP)/gplace.odb
place-top: $(TOP)/place.odb
-include flow/agu_top/top.mk

# the project's own checks beside the sign-off command
include flow/common/checks.mk

# floorplan and scan targets of the placed tile
CHECK_DB ?= $(TILE)/stitch.odb
check-floorplan: $(CHECK_DB)
	@mkdir -p $(TILE)/logs
	LEVEL=agu_tile STAGE=check BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) CHECK_DB=$(CHECK_DB) $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl

TOP_CHECK_DB ?= $(TOP)/place.odb
check-floorplan-top: $(TOP_CHECK_DB)
	LEVEL=agu_top STAGE=check BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) CHECK_DB=$(TOP_CHECK_DB) $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl

# sign-off runs, each in its own folder
bench-tile:
	$(SIGNOFF) run signoff/agu_tile.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/agu_tile.bench

bench-top:
	$(SIGNOFF) run signoff/agu_top.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/agu_top.bench

bench: bench-tile bench-top

early-tile: $(CHECK_DB)
	$(SIGNOFF) run signoff/agu_tile.toml -j $(NUM_CORES) --early $(CHECK_DB) --out $(SIGNOFF_OUT)/agu_tile.early

# the top's early run reads the tile views that it was built against
TOP_EARLY_DB ?= $(TOP)/synth.v

early-top: $(TOP_EARLY_DB) $(TOP_TILE_VIEWS)
	$(SIGNOFF) run signoff/agu_top.toml -j $(NUM_CORES) -D tile_views=$(TILE_VIEW_SET) --early $(TOP_EARLY_DB) --out $(SIGNOFF_OUT)/agu_top.early

early: early-tile early-top

# hand-off to chip integration: layout, abstract, timing views, netlist,
# parasitics and constraints of each level, with the stage-balance and fanout
# reports, from the final databases as they stand. nothing is rebuilt, so a
# missing input stops the hand-off.
HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(BUILD)/handoff_logs
HANDOFF_LEVELS := agu_tile agu_top
HANDOFF_CORNERS := $(SLOW_CORNER) $(TYPICAL_CORNER) $(FAST_CORNER)

# parasitics come from the sign-off run's own extraction, because its timing
# figures rest on exactly those files. that run must have read the database
# that is handed over. ASAP7 has one set of extraction rules, so the three
# corners' files hold the same extraction.
HANDOFF_INPUTS := $(foreach level,$(HANDOFF_LEVELS),\
	$(BUILD)/$(level)/6_final.odb $(BUILD)/$(level)/6_final.gds $(BUILD)/$(level)/6_final.v $(BUILD)/$(level)/views/$(level).lef \
	$(SIGNOFF_OUT)/$(level)/layout/final.odb \
	$(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(level)/views/$(level)_$(corner).lib $(SIGNOFF_OUT)/$(level)/parasitics/$(corner).spef)) \
	$(foreach corner,$(HANDOFF_CORNERS),$(TOP)/views/agu_top_$(corner)_late.lib)

# report $(1) from command $(3). a figure that misses its target, the FAIL
# line $(2), is handed over with that line first. any other failure, such as
# a crash or a missing verdict, stops the hand-off.
define handoff_report
	@$(3) > $(1).log 2>&1; status=$$?; \
	verdict=$$(tail -n 1 $(1).log); miss='$(2)'; \
	if [ $$status -eq 0 ] && [[ "$$verdict" == "pass  "* ]]; then verdict="PASS$${verdict#pass}"; \
	elif [ $$status -ne 0 ] && [[ "$$verdict" =~ $$miss ]]; then :; \
	else echo "handoff: $(1) not produced, exit status $$status"; tail -n 20 $(1).log; exit 1; fi; \
	{ echo "$$verdict"; cat $(1).log; } > $(1) && rm $(1).log && echo "$(1): $$verdict"
endef

handoff:
	@missing=""; \
	for file in $(HANDOFF_INPUTS); do test -f $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "handoff: missing$$missing"; exit 1; fi
	@for level in $(HANDOFF_LEVELS); do \
	  cmp -s $(BUILD)/$$level/6_final.odb $(SIGNOFF_OUT)/$$level/layout/final.odb || \
	    { echo "handoff: $(SIGNOFF_OUT)/$$level was signed off on another database than $(BUILD)/$$level/6_final.odb"; exit 1; }; \
	done
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_LOGS) $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS))

# the kit's clock gates carry a condition on their clock arc with which sta
# and openroad, once scan_en is held at 1, clock no gated register, so the
# shift mode loses most of its paths. the hand-off gets the kit's sequential
# Liberty without that condition, and its SDC and check read that copy.
	@mkdir -p $(HANDOFF)/liberty
	@set -e; for file in $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_220123.lib*; do \
	  copy=$(HANDOFF)/liberty/$$(basename $$file .gz); \
	  zcat -f $$file | awk '!(previous ~ /timing_type : combinational_fall;/ && /when : "\(ENA\) \+ \(!ENA \* SE\)";/) { print } { previous = $$0 }' > $$copy; \
	  removed=$$(( $$(zcat -f $$file | wc -l) - $$(wc -l < $$copy) )); \
	  test $$removed -gt 0 || { echo "handoff: no clock gate condition in $$file"; exit 1; }; \
	  echo "handoff: $$copy, $$removed clock gate conditions removed"; \
	done

# layout, abstract, netlist, views and parasitics
	set -e; for level in $(HANDOFF_LEVELS); do \
	  cp $(BUILD)/$$level/6_final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $(BUILD)/$$level/views/$$level.lef $(HANDOFF)/$$level/$$level.lef; \
	  cp $(BUILD)/$$level/6_final.v $(HANDOFF)/$$level/$$level.v; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $(BUILD)/$$level/views/$${level}_$$corner.lib $(HANDOFF)/$$level/; \
	    cp $(SIGNOFF_OUT)/$$level/parasitics/$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef; \
	  done; \
	done
	set -e; for corner in $(HANDOFF_CORNERS); do cp $(TOP)/views/agu_top_$${corner}_late.lib $(HANDOFF)/agu_top/; done

# self-contained constraints, one file a mode
	@set -e; for level in $(HANDOFF_LEVELS); do \
	  for mode in func shift; do \
	    echo "handoff: $$level $$mode constraints"; \
	    env LEVEL=$$level STAGE=handoff BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) MODE=$$mode HANDOFF=$(HANDOFF) HANDOFF_DB=$(BUILD)/$$level/6_final.odb \
	      $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit scripts/handoff_sdc.tcl \
	      > $(HANDOFF_LOGS)/sdc_$${level}_$$mode.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/sdc_$${level}_$$mode.log; exit 1; }; \
	  done; \
	done

# stage-balance and fanout reports
	$(call handoff_report,$(HANDOFF)/agu_tile/stage_balance.txt,^FAIL  stages spread over [0-9.]+ ps,\
	  $(CHECK_ENV) CHECK_DB=$(TILE)/6_final.odb CHECK_SDC=constraints/agu_tile_func.sdc $(CHECK_OPENROAD) scripts/stage_balance.tcl)
	$(call handoff_report,$(HANDOFF)/agu_tile/register_fanout.txt,^FAIL  [0-9]+ of [0-9]+ registers drive more than [0-9]+ sinks,\
	  $(CHECK_ENV) CHECK_DB=$(TILE)/6_final.odb $(CHECK_OPENROAD) scripts/register_fanout.tcl)
	$(call handoff_report,$(HANDOFF)/agu_top/register_fanout.txt,^FAIL  [0-9]+ of [0-9]+ registers drive more than [0-9]+ sinks,\
	  $(CHECK_ENV) CHECK_DB=$(TOP)/6_final.odb $(CHECK_OPENROAD) scripts/register_fanout.tcl)

# the hand-off read back in a fresh sta session from its own files and the
# kit's Liberty, against the sign-off run's worst slacks. the tolerance
# covers the reference register: the hand-off SDC names the one nearest the
# mean at all three corners together, the sign-off one for each corner.
# the top's views are then timed alone against its port budgets, each
# corner's in a session of its own after one on the netlist that gives the
# budgets and the input paths' slacks.
HANDOFF_TOLERANCE_PS := 2.0

handoff-check:
	@mkdir -p $(HANDOFF_LOGS)
	@rm -f $(HANDOFF_LOGS)/comparison.txt $(HANDOFF_LOGS)/views_*
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	  for mode in func shift; do \
	    for corner in $(SLOW_CORNER) $(FAST_CORNER); do \
	      log=$(HANDOFF_LOGS)/timing_$${level}_$${mode}_$$corner.log; \
	      env LEVEL=$$level MODE=$$mode CORNER=$$corner SLOW_CORNER=$(SLOW_CORNER) HANDOFF=$(HANDOFF) \
	        SIGNOFF_REPORTS=$(SIGNOFF_OUT) TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
	        $(STA) -no_init -no_splash -threads $(NUM_CORES) -exit scripts/handoff_timing.tcl > $$log 2>&1 || status=1; \
	      if ! grep -E '^(pass|FAIL)  ' $$log >> $(HANDOFF_LOGS)/comparison.txt; then \
	        echo "FAIL  $$level $$mode $$corner: no figures, see $$log" >> $(HANDOFF_LOGS)/comparison.txt; status=1; \
	      fi; \
	    done; \
	  done; \
	done; \
	for corner in $(SLOW_CORNER) $(FAST_CORNER); do \
	  for step in reference view; do \
	    log=$(HANDOFF_LOGS)/views_$${step}_$$corner.log; \
	    env STEP=$$step CORNER=$$corner HANDOFF=$(HANDOFF) HANDOFF_LOGS=$(HANDOFF_LOGS) SIGNOFF_REPORTS=$(SIGNOFF_OUT) \
	      TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) $(STA) -no_init -no_splash -threads $(NUM_CORES) -exit scripts/handoff_views.tcl > $$log 2>&1; \
	    result=$$?; \
	    if ! grep -E '^(pass|FAIL)  ' $$log >> $(HANDOFF_LOGS)/comparison.txt; then \
	      echo "FAIL  agu_top views $$step $$corner: no figures, see $$log" >> $(HANDOFF_LOGS)/comparison.txt; status=1; \
	    elif [ $$result -ne 0 ] && ! grep -q '^FAIL  ' $$log; then \
	      echo "FAIL  agu_top views $$step $$corner: exit status $$result, see $$log" >> $(HANDOFF_LOGS)/comparison.txt; \
	    fi; \
	    if [ $$result -ne 0 ]; then status=1; fi; \
	  done; \
	done; \
	cat $(HANDOFF_LOGS)/comparison.txt; \
	exit $$status

# whole sign-off runs, the tile's first, since the top reads its result.
# SIGNOFF_FLAGS=--record has them write their figures to runs/signoff.csv
# instead of comparing them
signoff-tile: $(TILE)/6_final.gds $(TILE_VIEWS) $(TILE)/final.png
	$(SIGNOFF) run signoff/agu_tile.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)

signoff-top: $(TOP)/6_final.gds $(TOP_VIEWS) $(TOP)/final.png check-bumps
	$(SIGNOFF) run signoff/agu_top.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)

# every level from a clean checkout to GDS, the sign-off command on each, and
# the project's own checks on the final databases
SIGNOFF_STEPS := signoff-tile signoff-top check-floorplan check-floorplan-top check-scan-tile check-scan-top \
	check-reset check-fanout-tile check-fanout-top check-slvt check-balance check-flat-timing check-clock-tree \
	selftest-flat-timing selftest-clock-tree
SIGNOFF_DBS := CHECK_DB=$(TILE)/6_final.odb TOP_CHECK_DB=$(TOP)/6_final.odb \
	CHECKS_TILE_DB=$(TILE)/6_final.odb CHECKS_TOP_DB=$(TOP)/6_final.odb

signoff:
	@passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step $(SIGNOFF_DBS); then passed=$$((passed + 1)); echo "=== $$step passed"; \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed:$$failures"; \
	test $$failed -eq 0

# what CI runs; every step runs, and the last line counts them. the top is
# synthesized and placed against the placed tile's views, so that the tile is
# never routed in CI.
TEST_STEPS := bench-tile bench-top check-reset selftest-reset selftest-fanout selftest-slvt selftest-balance flow-tile early-tile \
	synth-top gplace-top early-top check-floorplan
TEST_VARS := TILE_VIEW_SET=views_placed TOP_EARLY_DB=$(TOP)/gplace.odb

test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step $(TEST_VARS); then passed=$$((passed + 1)); echo "=== $$step passed"; \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
