# mlse_tile settings for OpenROAD-flow-scripts

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM    = asap7
export DESIGN_NAME = mlse_tile

# sources and constraints
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
  mlse_pkg.sv \
  mlse_clock_gate.sv \
  mlse_branch_metric.sv \
  mlse_acs_step.sv \
  mlse_trellis.sv \
  mlse_dfe.sv \
  mlse_tile.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/mlse_tile.func.sdc
# slang reads the packed arrays that the built-in Verilog reader rejects
export SYNTH_HDL_FRONTEND = slang

# Vt flavours
# LVT comes first, so the flops, tie cells and hold buffers are LVT. The
# path-metric loop needs the faster clock-to-Q, and SLVT stays a choice of
# the mapper and of repair, within the 35% share.
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
# Synthesis maps for the slow corner. The stock adder map (FAx1, HAxp5) left
# the branch metrics 400 ps short at SS, so adders go to ABC. Of the ABC
# choices tried, the area script with Yosys's own ABC pass left in gave the
# smallest netlist and still 220 ps of slack before placement.
export CORNER          = WC
export ADDER_MAP_FILE :=
export ABC_AREA        = 1

# later stages, slow and fast corners
export CORNERS      = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES)

# routing, M1 to M5 in a tile
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5
