export DESIGN_NAME = chest
export DESIGN_NICKNAME = chest
export PLATFORM = asap7
export PLATFORM_DIR = $(abspath build/platform/asap7_m7)

export VERILOG_FILES ?= $(sort $(wildcard $(abspath rtl)/*.v))
export SDC_FILE = $(abspath flow/constraints/chest_func.sdc)
export ABC_CLOCK_PERIOD_IN_PS = 1000

# slang reads the assertions that the RTL carries, and drops them
export SYNTH_HDL_FRONTEND = slang

FFT_WIDTH ?= 11
export VERILOG_TOP_PARAMS = FFT_WIDTH $(FFT_WIDTH)

# synthesis at the slow corner, LVT first so that flops and clock buffers are
# LVT, with SLVT open to the mapper
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0
export SYNTH_HIER_SEPARATOR = .

# the twiddle tables are read-only arrays of up to 512 x 30 bits, built from gates
export SYNTH_MEMORY_MAX_BITS = 16384

# memory macros are black boxes with their kit views
MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# floorplan targets held by scripts/check_floorplan.tcl
export FLOORPLAN_UTILIZATION = 53
export FLOORPLAN_UTILIZATION_TOLERANCE = 3
export SCAN_CHAINS = 8
export SCAN_STITCHED = 1
