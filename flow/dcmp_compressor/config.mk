export DESIGN_NAME = dcmp_compressor
export DESIGN_NICKNAME = dcmp_compressor

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES = $(addprefix $(DCMP_RTL_DIR)/,$(DCMP_COMPRESSOR_RTL))
export SDC_FILE = $(DCMP_SDC_DIR)/dcmp_compressor_flow.sdc

# FLOORPLAN
# The outline is 124.956 um wide with its north edge at 98.55 um. Revision A
# uses the whole height, and revision B gives up a strip along the south edge
# by a smaller DCMP_COMPRESSOR_HEIGHT, keeping every other edge where it is.
export DCMP_COMPRESSOR_HEIGHT ?= 98.55
DCMP_COMPRESSOR_SOUTH := $(shell awk 'BEGIN { printf "%.3f", 98.55 - $(DCMP_COMPRESSOR_HEIGHT) }')
export DIE_AREA = 0 $(DCMP_COMPRESSOR_SOUTH) 124.956 98.55
export FOOTPRINT_TCL = $(DCMP_ROOT)/flow/dcmp_compressor/floorplan.tcl
export PDN_TCL = $(DCMP_ROOT)/flow/dcmp_compressor/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export MAX_ROUTING_LAYER = M6
export DCMP_SCAN_CLOCKS = clk clk clk clk

# PLACEMENT
export PLACE_DENSITY = 0.60
