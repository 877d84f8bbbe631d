export DESIGN_NAME = dcmp
export DESIGN_NICKNAME = dcmp

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES = $(addprefix $(DCMP_RTL_DIR)/,$(DCMP_TOP_RTL))
export SDC_FILE = $(DCMP_SDC_DIR)/dcmp_flow.sdc

# PARTITION VIEWS
# The partitions are black boxes in synthesis and macros from the floorplan
# on. Their Liberty views join the corner lists only, because with a view
# among the synthesis libraries Yosys takes its cell for the module and then
# rejects the compressor's parameter. The early constraint check synthesizes
# the top alone (DCMP_EARLY=1), before any partition has views.
export SYNTH_BLACKBOXES = dcmp_compressor dcmp_stream
export SYNTH_CANONICALIZE_TCL = $(DCMP_ROOT)/flow/dcmp/synth.tcl
ifneq ($(DCMP_EARLY),1)
DCMP_COMPRESSOR_VARIANT ?= base
DCMP_COMPRESSOR_VIEWS = $(DCMP_ROOT)/build/flow/dcmp_compressor/results/asap7/dcmp_compressor/$(DCMP_COMPRESSOR_VARIANT)
DCMP_STREAM_VARIANT ?= base
DCMP_STREAM_VIEWS = $(DCMP_ROOT)/build/flow/dcmp_stream/results/asap7/dcmp_stream/$(DCMP_STREAM_VARIANT)
export ADDITIONAL_LEFS += $(DCMP_COMPRESSOR_VIEWS)/dcmp_compressor.lef $(DCMP_STREAM_VIEWS)/dcmp_stream.lef
export DCMP_SLOW_VIEWS = $(DCMP_COMPRESSOR_VIEWS)/dcmp_compressor_slow.lib $(DCMP_STREAM_VIEWS)/dcmp_stream_slow.lib
export DCMP_FAST_VIEWS = $(DCMP_COMPRESSOR_VIEWS)/dcmp_compressor_fast.lib $(DCMP_STREAM_VIEWS)/dcmp_stream_fast.lib
export DCMP_TYPICAL_VIEWS = $(DCMP_COMPRESSOR_VIEWS)/dcmp_compressor_typical.lib $(DCMP_STREAM_VIEWS)/dcmp_stream_typical.lib
export ADDITIONAL_GDS = $(DCMP_COMPRESSOR_VIEWS)/6_final.gds $(DCMP_STREAM_VIEWS)/6_final.gds
endif

# FLOORPLAN
export DIE_AREA = 0 0 515.052 174.96
# The compressors stand on the die's south edge and the floorplan removes the
# rows between them, so no rail lies on that edge and the core is the die.
export CORE_AREA = $(DIE_AREA)
export FOOTPRINT_TCL = $(DCMP_ROOT)/flow/dcmp/floorplan.tcl
export PDN_TCL = $(DCMP_ROOT)/flow/dcmp/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export MAX_ROUTING_LAYER = M7
export DCMP_SCAN_CLOCKS = clk clk clk clk clk pclk

# PLACEMENT
export PLACE_DENSITY = 0.60
