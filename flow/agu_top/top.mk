.PHONY: clean-top

# views of the hardened tile
TOP_TILE_LEF ?= $(TILE)/views/agu_tile.lef
TOP_TILE_LIB ?= $(TILE)/views/agu_tile_$(SLOW_CORNER).lib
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
	$$(call openroad_stage,agu_top,$(1),TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB))
endef

$(eval $(call top_stage,floorplan,synth.v,$(TOP_TILE_LEF)))
$(eval $(call top_stage,macros,floorplan.odb,))
$(eval $(call top_stage,pins,macros.odb,))
$(eval $(call top_stage,pdn,pins.odb,))
$(eval $(call top_stage,scan,pdn.odb,))
$(eval $(call top_stage,gplace,scan.odb,$(TOP_SDC) $(TOP_TILE_LIB)))
$(eval $(call top_stage,stitch,gplace.odb,))
$(eval $(call top_stage,place,stitch.odb,$(TOP_SDC) constraints/agu_top_shift.sdc $(TOP_TILE_LIB)))

# layout picture of the placed top
place-top: $(TOP)/place.png

$(TOP)/place.png: $(TOP)/place.odb flow/agu_top/picture.tcl
	env BUILD=$(BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui -exit flow/agu_top/picture.tcl \
	  > $(TOP)/logs/picture.log 2>&1 || { tail -n 30 $(TOP)/logs/picture.log; exit 1; }

clean-top:
	rm -rf $(TOP)
