export PLATFORM = asap7
export DESIGN_NAME = agu_tile
export DESIGN_NICKNAME = agu_tile

export VERILOG_FILES = $(shell tclsh flow/common/rtl_files.tcl agu_tile rtl)
export SDC_FILE = constraints/agu_tile_func.sdc
export SYNTH_HDL_FRONTEND = slang

# synthesis at the slow corner, with the three flavours and the flops as LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# ripple adders from the stock map and yosys's own abc pass are slower at 1 GHz than abc's mapping of plain logic
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

export SYNTH_REPEATABLE_BUILD = 1
