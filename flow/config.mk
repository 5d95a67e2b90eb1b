# ORFS design configuration for esf (asap7)

export DESIGN_NAME     = esf
export DESIGN_NICKNAME = esf
export PLATFORM        = asap7

# Paths
export ESF_ROOT       ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export ESF_FLOW        = $(ESF_ROOT)/flow
export ESF_BUILD      ?= $(ESF_ROOT)/build/flow

# Sources
# The kit's fakeram7_128x64 model is an empty stub, and every macro is a black box from its Liberty view,
# so rtl/models/ is read by simulation only.
export ESF_VERILOG    ?= $(sort $(wildcard $(ESF_ROOT)/rtl/*.v))
export VERILOG_FILES   = $(ESF_VERILOG)
export SDC_FILE        = $(ESF_FLOW)/esf.sdc
export DIGIT_W        ?= 128
# The top passes DIGIT_W to the MAC once it declares the parameter
export VERILOG_TOP_PARAMS = $(if $(shell grep -ls 'parameter.*DIGIT_W' $(ESF_ROOT)/rtl/esf.v),DIGIT_W $(DIGIT_W))

# Macros
export ESF_MACROS      = fakeram_256x128 fakeram7_256x34 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach m,$(ESF_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(ESF_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Vt plan: LVT first (flops, ties, clock gates), RVT and SLVT for the resizer
export ASAP7_USE_VT    = LVT RVT SLVT

# Synthesis at the slow corner
export CORNER          = WC
export SYNTH_SCRIPT    = $(ESF_FLOW)/synth.tcl
export SYNTH_ARGS      = -noabc
export ADDER_MAP_FILE  =
export ABC_AREA        = 0
export SYNTH_HIERARCHICAL = 0

# Target 850 ps: the 937.5 ps period less 28 ps uncertainty, about 40 ps setup and 20 ps for the scan mux
export ABC_CLOCK_PERIOD_IN_PS = 850

# Clock gates inferred by synthesis (flow/synth.tcl)
export ESF_ICG_CELL    = ICGx2_ASAP7_75t_L
export ESF_ICG_MIN_FLOPS = 4

# Routing layers for the later stages
# Signals on M2 to M7 (ORFS asap7 leaves M1 to cell pins), clocks from M4; M8 and M9 carry supply only.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
