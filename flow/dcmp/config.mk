export DESIGN_NAME = dcmp
export DESIGN_NICKNAME = dcmp

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES = $(addprefix $(DCMP_RTL_DIR)/,$(DCMP_TOP_RTL))
export SDC_FILE = $(DCMP_SDC_DIR)/dcmp_flow.sdc

# PARTITION VIEWS
# Abstracts and Liberty views of the placed partitions. They are black boxes
# in synthesis and macros from the floorplan on. The early constraint check
# synthesizes the top alone (DCMP_EARLY=1), before any partition has views.
ifeq ($(DCMP_EARLY),1)
export SYNTH_BLACKBOXES = dcmp_compressor dcmp_stream
else
DCMP_COMPRESSOR_VARIANT ?= base
DCMP_COMPRESSOR_VIEWS = $(DCMP_ROOT)/build/flow/dcmp_compressor/results/asap7/dcmp_compressor/$(DCMP_COMPRESSOR_VARIANT)
DCMP_STREAM_VIEWS = $(DCMP_ROOT)/build/flow/dcmp_stream/results/asap7/dcmp_stream/base
export ADDITIONAL_LEFS += $(DCMP_COMPRESSOR_VIEWS)/dcmp_compressor.lef $(DCMP_STREAM_VIEWS)/dcmp_stream.lef
export DCMP_SLOW_VIEWS = $(DCMP_COMPRESSOR_VIEWS)/dcmp_compressor_slow.lib $(DCMP_STREAM_VIEWS)/dcmp_stream_slow.lib
export DCMP_FAST_VIEWS = $(DCMP_COMPRESSOR_VIEWS)/dcmp_compressor_fast.lib $(DCMP_STREAM_VIEWS)/dcmp_stream_fast.lib
export ADDITIONAL_LIBS += $(DCMP_SLOW_VIEWS)
endif

# FLOORPLAN
export DIE_AREA = 0 0 515.052 174.96
export FOOTPRINT_TCL = $(DCMP_ROOT)/flow/dcmp/floorplan.tcl
export PDN_TCL = $(DCMP_ROOT)/flow/dcmp/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export MAX_ROUTING_LAYER = M7
export DCMP_SCAN_CLOCKS = clk clk clk clk clk pclk

# PLACEMENT
export PLACE_DENSITY = 0.60
