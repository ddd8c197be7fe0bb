.PHONY: routed-tile-views clean-top cts-top route-top clock-eco-top eco-top route-fix-top vt-fix-top final-top gds-top views-top picture-top

# views of the hardened tile, the routed ones unless CI asks for views_placed
TILE_VIEW_SET ?= views
TOP_TILE_VIEWS := $(TILE)/$(TILE_VIEW_SET)/agu_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE)/$(TILE_VIEW_SET)/agu_tile_$(corner).lib)
TOP_TILE_LEF ?= $(TILE)/$(TILE_VIEW_SET)/agu_tile.lef
TOP_TILE_LIB ?= $(TILE)/$(TILE_VIEW_SET)/agu_tile_$(SLOW_CORNER).lib
TOP_TILE_FAST_LIB ?= $(TILE)/$(TILE_VIEW_SET)/agu_tile_$(FAST_CORNER).lib
TOP_TILE_GDS ?= $(TILE)/6_final.gds
TOP_SDC := constraints/agu_top_func.sdc constraints/agu_top_ports.sdc constraints/agu_top_apb.sdc

# synthesis, with the tile as a black box from its Liberty view
TOP_ORFS := $(abspath $(TOP)/orfs)
TOP_ORFS_RESULTS := $(TOP_ORFS)/results/asap7/agu_top/base

$(TOP)/synth.sha: $(TOP_TILE_LEF) $(TOP_TILE_LIB) FORCE
	$(call content_stamp,$@,$(shell tclsh flow/common/rtl_files.tcl agu_top rtl) $(TOP_SDC) $(TOP_TILE_LEF) $(TOP_TILE_LIB) flow/agu_top/config.mk flow/common/flow.mk flow/common/rtl_files.tcl)

$(TOP)/synth.v: $(TOP)/synth.sha
	@mkdir -p $(TOP)/logs $(TOP)/reports
	@echo "stage agu_top/synth"
	@rm -rf $(TOP_ORFS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/agu_top/config.mk) \
	  WORK_HOME=$(TOP_ORFS) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) synth \
	  > $(TOP)/logs/synth.log 2>&1 || { tail -n 30 $(TOP)/logs/synth.log; exit 1; }; \
	echo "runtime agu_top/synth $$(( $$(date +%s) - start )) s" | tee $(TOP)/logs/synth.time
	@cp $(TOP_ORFS)/reports/asap7/agu_top/base/synth_stat.txt $(TOP)/reports/synth_stat.txt
	@cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@

# stages: $(1) reads the database $(2); $(3) lists its other inputs
define top_stage
$(TOP)/$(1).sha: $(TOP)/$(2) FORCE
	$$(call content_stamp,$$@,$(TOP)/$(2) flow/agu_top/$(1).tcl flow/common/flow.tcl $(3))

$(TOP)/$(1).odb: $(TOP)/$(1).sha
	$$(call openroad_stage,agu_top,$(1),TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) TILE_FAST_LIB=$(TOP_TILE_FAST_LIB))
endef

$(eval $(call top_stage,floorplan,synth.v,$(TOP_TILE_LEF) flow/agu_top/strip.tcl))
$(eval $(call top_stage,macros,floorplan.odb,flow/agu_top/strip.tcl))
$(eval $(call top_stage,pins,macros.odb,))
$(eval $(call top_stage,pdn,pins.odb,))
$(eval $(call top_stage,scan,pdn.odb,))
$(eval $(call top_stage,gplace,scan.odb,$(TOP_SDC) $(TOP_TILE_LIB)))
$(eval $(call top_stage,clone,gplace.odb,$(TOP_SDC) $(TOP_TILE_LIB) flow/common/clone.tcl))
$(eval $(call top_stage,stitch,clone.odb,))
$(eval $(call top_stage,place,stitch.odb,$(TOP_SDC) constraints/agu_top_shift.sdc $(TOP_TILE_LIB)))
$(eval $(call top_stage,cts,place.odb,$(TOP_SDC) $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB)))

# the placed tile's views take the top no further than its placement
$(TOP)/cts.sha: | routed-tile-views

# the tree and every stage after it read the tile's fast view as well; made
# from a clean checkout with 'make route-top', the fast view was not yet
# written when the tree stage stamped its inputs
$(TOP)/cts.sha: $(TOP_TILE_FAST_LIB)

routed-tile-views:
	@test "$(TILE_VIEW_SET)" = views || { echo "the top's clock tree and later stages need the routed tile's views, not $(TILE_VIEW_SET)"; exit 1; }

# routing runs on eight threads, fixed so that the result repeats
TOP_ROUTE_CORES := 8

$(TOP)/route.sha: $(TOP)/cts.odb FORCE
	$(call content_stamp,$@,$(TOP)/cts.odb flow/agu_top/route.tcl flow/agu_top/clock_measure.tcl flow/agu_top/tile_margin.tcl flow/common/flow.tcl $(TOP_SDC) $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB))

$(TOP)/route.odb: $(TOP)/route.sha
	$(call openroad_stage,agu_top,route,TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) TILE_FAST_LIB=$(TOP_TILE_FAST_LIB) NUM_CORES=$(TOP_ROUTE_CORES))

# the clock tree balanced on extracted parasitics, with the touched nets
# routed again
TOP_ECO_SCRIPTS := flow/agu_top/eco_common.tcl flow/agu_top/eco_extract.tcl flow/agu_top/clock_balance.tcl flow/agu_top/clock_measure.tcl flow/agu_top/tile_margin.tcl flow/common/flow.tcl

$(TOP)/clock_eco.sha: $(TOP)/route.odb FORCE
	$(call content_stamp,$@,$(TOP)/route.odb flow/agu_top/clock_eco.tcl flow/agu_top/clock_eco_round.tcl $(TOP_ECO_SCRIPTS) $(TOP_SDC) $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB))

$(TOP)/clock_eco.odb: $(TOP)/clock_eco.sha
	$(call openroad_stage,agu_top,clock_eco,TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) TILE_FAST_LIB=$(TOP_TILE_FAST_LIB) NUM_CORES=$(TOP_ROUTE_CORES) OPENROAD_EXE=$(OPENROAD))

# repair on extracted parasitics, with the touched nets routed again
$(TOP)/eco.sha: $(TOP)/clock_eco.odb FORCE
	$(call content_stamp,$@,$(TOP)/clock_eco.odb flow/agu_top/eco.tcl $(TOP_ECO_SCRIPTS) $(TOP_SDC) $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB))

$(TOP)/eco.odb: $(TOP)/eco.sha
	$(call openroad_stage,agu_top,eco,TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) TILE_FAST_LIB=$(TOP_TILE_FAST_LIB) NUM_CORES=$(TOP_ROUTE_CORES) OPENROAD_EXE=$(OPENROAD))

# routing markers left by the ECO, routed again
$(TOP)/route_fix.sha: $(TOP)/eco.odb FORCE
	$(call content_stamp,$@,$(TOP)/eco.odb $(TOP)/reports/eco_drc.rpt flow/agu_top/route_fix.tcl flow/agu_top/eco_common.tcl flow/common/flow.tcl)

$(TOP)/route_fix.odb: $(TOP)/route_fix.sha
	$(call openroad_stage,agu_top,route_fix,NUM_CORES=$(TOP_ROUTE_CORES))

# delay cells made smaller on extracted parasitics, their nets routed again
$(TOP)/delay_trim.sha: $(TOP)/route_fix.odb FORCE
	$(call content_stamp,$@,$(TOP)/route_fix.odb flow/agu_top/delay_trim.tcl flow/agu_top/eco_common.tcl flow/agu_top/eco_extract.tcl flow/agu_top/tile_margin.tcl flow/common/flow.tcl $(TOP_SDC) $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB))

$(TOP)/delay_trim.odb: $(TOP)/delay_trim.sha
	$(call openroad_stage,agu_top,delay_trim,TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) TILE_FAST_LIB=$(TOP_TILE_FAST_LIB) NUM_CORES=$(TOP_ROUTE_CORES) OPENROAD_EXE=$(OPENROAD))

# the last setup misses, closed by threshold-voltage swaps on extracted parasitics
$(TOP)/vt_fix.sha: $(TOP)/delay_trim.odb FORCE
	$(call content_stamp,$@,$(TOP)/delay_trim.odb flow/agu_top/vt_fix.tcl flow/agu_top/eco_common.tcl flow/agu_top/eco_extract.tcl flow/agu_top/tile_margin.tcl flow/common/flow.tcl $(TOP_SDC) $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB))

$(TOP)/vt_fix.odb: $(TOP)/vt_fix.sha
	$(call openroad_stage,agu_top,vt_fix,TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) TILE_FAST_LIB=$(TOP_TILE_FAST_LIB) NUM_CORES=$(TOP_ROUTE_CORES) OPENROAD_EXE=$(OPENROAD))

# the final database, with its DEF and netlist, under the names that sign-off reads
$(TOP)/final.sha: $(TOP)/vt_fix.odb FORCE
	$(call content_stamp,$@,$(TOP)/vt_fix.odb flow/agu_top/final.tcl flow/common/flow.tcl)

$(TOP)/6_final.odb: $(TOP)/final.sha
	$(call openroad_stage,agu_top,final)

$(TOP)/6_final.def $(TOP)/6_final.v: $(TOP)/6_final.odb

# layout stream: kit cells and the tile's layout as instances, the SRAMs as
# the empty abstracts that the kit ships
TOP_LEFS := $(TILE_LEFS) $(KIT_DIR)/lef/fakeram7_128x64.lef $(KIT_DIR)/lef/fakeram7_64x256.lef $(TOP_TILE_LEF)

$(TOP)/gds.sha: $(TOP)/6_final.odb FORCE
	$(call content_stamp,$@,$(TOP)/6_final.def $(TOP_LEFS) $(TILE_CELL_GDS) $(TOP_TILE_GDS) $(KIT_DIR)/KLayout/asap7.lyt)

$(TOP)/6_final.gds: $(TOP)/gds.sha
	@echo "stage agu_top/gds"
	@start=$$(date +%s); \
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(TOP)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP) && \
	GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=agu_top -rd in_def=$(TOP)/6_final.def \
	  -rd in_files="$(TILE_CELL_GDS) $(TOP_TILE_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(TOP)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/logs/gds.log 2>&1 || { tail -n 30 $(TOP)/logs/gds.log; exit 1; }; \
	echo "runtime agu_top/gds $$(( $$(date +%s) - start )) s" | tee $(TOP)/logs/gds.time

# views for integration, one openroad session a corner, each writing the
# corner's hold view and its setup view
TOP_VIEWS := $(TOP)/views/agu_top.lef $(foreach corner,$(SLOW_CORNER) $(TYPICAL_CORNER) $(FAST_CORNER),$(TOP)/views/agu_top_$(corner).lib $(TOP)/views/agu_top_$(corner)_late.lib)

$(TOP)/views/views.sha: $(TOP)/6_final.odb FORCE
	$(call content_stamp,$@,$(TOP)/6_final.odb flow/agu_top/abstract.tcl flow/agu_top/model.tcl flow/common/flow.tcl $(TOP_SDC) $(TILE_VIEWS))

$(TOP)/views/agu_top.lef: $(TOP)/views/views.sha
	$(call openroad_stage,agu_top,abstract)

$(TOP)/views/agu_top_%.lib: $(TOP)/views/views.sha
	$(call openroad_stage,agu_top,model,VIEW_CORNER=$* TILE_VIEW_DIR=$(TILE)/views)
	@mv $(TOP)/logs/model.log $(TOP)/logs/model_$*.log

$(TOP)/views/agu_top_%_late.lib: $(TOP)/views/agu_top_%.lib
	@test -f $@ || { echo "$@ not written with $<"; exit 1; }

# layout pictures of the placed and the routed top
place-top: $(TOP)/place.png
cts-top: $(TOP)/cts.odb
route-top: $(TOP)/route.odb
clock-eco-top: $(TOP)/clock_eco.odb
eco-top: $(TOP)/eco.odb
route-fix-top: $(TOP)/route_fix.odb
vt-fix-top: $(TOP)/vt_fix.odb
final-top: $(TOP)/6_final.odb
gds-top: $(TOP)/6_final.gds
views-top: $(TOP_VIEWS)
picture-top: $(TOP)/final.png

$(TOP)/final.png: $(TOP)/6_final.odb flow/agu_top/final_picture.tcl
	env BUILD=$(BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui -exit flow/agu_top/final_picture.tcl \
	  > $(TOP)/logs/final_picture.log 2>&1 || { tail -n 30 $(TOP)/logs/final_picture.log; exit 1; }

$(TOP)/place.png: $(TOP)/place.odb flow/agu_top/picture.tcl
	env BUILD=$(BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui -exit flow/agu_top/picture.tcl \
	  > $(TOP)/logs/picture.log 2>&1 || { tail -n 30 $(TOP)/logs/picture.log; exit 1; }

clean-top:
	rm -rf $(TOP)
