# mlse_top synthesis, with the sixteen tiles as hardened macros

export DESIGN_NAME = mlse_top
export DESIGN_NICKNAME = mlse_top
export PLATFORM = asap7

export SDC_FILE = constraints/mlse_top.func.sdc
export SYNTH_HDL_FRONTEND = slang

# Tile views
# The tile's own RTL is left out, so that slang takes mlse_tile from its
# Liberty cell. Naming the module as a blackbox instead keeps its parameters
# on every instance, which the Liberty cell does not have.
MLSE_TILE_VIEWS ?= build/mlse_tile/views
export VERILOG_FILES ?= $(filter-out rtl/mlse_tile.sv,$(sort $(wildcard rtl/*.sv)))
export ADDITIONAL_LEFS = $(MLSE_TILE_VIEWS)/mlse_tile.lef
export ADDITIONAL_LIBS = $(MLSE_TILE_VIEWS)/mlse_tile_ss.lib

# Mapping, as for the tile
# LVT first gives LVT flops and tie cells. The stock adder map is left out
# and the generic ABC pass skipped, so that the delay script maps for the
# slow corner.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
