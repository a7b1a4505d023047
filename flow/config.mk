# DESIGN
export DESIGN_NAME = tdec
export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)

SUBBLOCKS ?= 1
RTL_DIR ?= $(PROJECT_DIR)/rtl
export FLOW_VARIANT = p$(SUBBLOCKS)
export VERILOG_FILES = $(RTL_DIR)/tdec_pkg.sv \
  $(filter-out $(RTL_DIR)/tdec_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export VERILOG_TOP_PARAMS = SUBBLOCKS $(SUBBLOCKS)
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc

# LIBRARIES
# Synthesis maps at the slow corner. The first Vt named also gives the flops and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# MACROS
MACROS = fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# Adders go to ABC rather than to the kit's FAx1 map, whose ripple chains set the inner SISO's worst
# path. The ABC delay script (ABC_AREA = 1) bought no slack that placement needs, for 11% more cells.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_AREA = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_canonicalize.tcl
