export DESIGN_NAME = dcmp_stream
export DESIGN_NICKNAME = dcmp_stream

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES = $(addprefix $(DCMP_RTL_DIR)/,$(DCMP_STREAM_RTL))
export SDC_FILE = $(DCMP_SDC_DIR)/dcmp_stream_flow.sdc

# SYNTHESIS
export SYNTH_CANONICALIZE_TCL = $(DCMP_ROOT)/flow/dcmp_stream/synth.tcl

# FLOORPLAN
export DIE_AREA = 0 0 161.028 45.36
export FOOTPRINT_TCL = $(DCMP_ROOT)/flow/dcmp_stream/floorplan.tcl
export PDN_TCL = $(DCMP_ROOT)/flow/dcmp_stream/pdn.tcl
export MAX_ROUTING_LAYER = M6
export DCMP_SCAN_CLOCKS = clk clk clk clk clk clk

# PLACEMENT
export PLACE_DENSITY = 0.62
