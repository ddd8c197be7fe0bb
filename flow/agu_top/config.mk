export PLATFORM = asap7
export DESIGN_NAME = agu_top
export DESIGN_NICKNAME = agu_top

# rtl of the top without the tile's own modules
# The tile is hardened on its own, so only its Liberty view is read. Files that
# the tile shares with the rest of the top (package, wrappers) stay in.
TOP_TREE_RTL := $(shell tclsh flow/common/rtl_files.tcl agu_top rtl)
TILE_TREE_RTL := $(shell tclsh flow/common/rtl_files.tcl agu_tile rtl)
TOP_OUTSIDE_RTL := $(filter-out $(TILE_TREE_RTL),$(TOP_TREE_RTL))
TOP_SHARED_RTL := $(foreach file,$(filter-out rtl/agu_tile.sv,$(TILE_TREE_RTL)),$(if $(shell grep -lw $(basename $(notdir $(file))) $(TOP_OUTSIDE_RTL)),$(file)))
export VERILOG_FILES = $(TOP_SHARED_RTL) $(TOP_OUTSIDE_RTL)
export SDC_FILE = constraints/agu_top_func.sdc
export SYNTH_HDL_FRONTEND = slang

# hardened tile and SRAM macros
TILE_LEF ?= build/agu_tile/views/agu_tile.lef
TILE_LIB ?= build/agu_tile/views/agu_tile_SS.lib
export SYNTH_BLACKBOXES = agu_tile
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(abspath $(TILE_LEF))
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(abspath $(TILE_LIB))

# synthesis at the slow corner, as for the tile
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_REPEATABLE_BUILD = 1
