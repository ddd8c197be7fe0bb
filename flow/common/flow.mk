# conventions shared by both levels. level L builds in $(BUILD)/L. stage S
# runs flow/L/S.tcl in openroad from the repository root, reads the database
# of the stage before it and writes $(BUILD)/L/S.odb, with its log in
# $(BUILD)/L/logs/S.log and its reports in $(BUILD)/L/reports/. synthesis
# writes $(BUILD)/L/synth.v. a stage reruns only when the sha256 of its inputs,
# kept in $(BUILD)/L/S.sha, changes. the tile's stages are floorplan, pins,
# grid, scan, gplace, clone, stitch and place, and its views for the top are
# $(BUILD)/agu_tile/views/agu_tile.lef and agu_tile_CORNER.lib.

BUILD ?= build
NUM_CORES ?= 4
export FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
SIGNOFF ?= signoff

# cells that neither synthesis nor repair may use
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# corners, as the kit names its liberty
SLOW_CORNER := SS
TYPICAL_CORNER := TT
FAST_CORNER := FF

# sha256 of the files in $(2), written to $(1) only when it differs
define content_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# openroad stage $(2) of level $(1); the variables in $(3) go to the script's environment
define openroad_stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "stage $(1)/$(2)"
	@start=$$(date +%s); \
	env LEVEL=$(1) STAGE=$(2) BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) $(3) \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit flow/$(1)/$(2).tcl \
	  > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	echo "runtime $(1)/$(2) $$(( $$(date +%s) - start )) s" | tee $(BUILD)/$(1)/logs/$(2).time
endef
