# pnc_top synthesis settings
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Design
export DESIGN_NAME = pnc_top
export PLATFORM = asap7
export PLATFORM_DIR ?= $(PROJECT_DIR)/build/platform/asap7
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 $(PROJECT_DIR)/scripts/design_files.py $(PROJECT_DIR)/designs/pnc_top.json --without pnc_chain))
export SDC_FILE = $(PROJECT_DIR)/constraints/pnc_top.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Hardened partitions, from their placed database
export CHAIN_VIEWS ?= $(PROJECT_DIR)/build/pnc_chain
export ADDITIONAL_LEFS = $(CHAIN_VIEWS)/pnc_chain.lef
export ADDITIONAL_LIBS = $(CHAIN_VIEWS)/pnc_chain_SS.lib

# Slow corner, RVT first so that flops and clock buffers are RVT
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))

# Map for speed, with no full-adder cells
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/scripts/synth.tcl

# Clock gates inferred from register enables
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R ENA:CLK:GCLK
export CLOCK_GATE_TEST_PIN = SE
export CLOCK_GATE_MIN_FLOPS = 8
export CLOCK_GATE_RESET_MAP = $(PROJECT_DIR)/flow/scripts/gate_sync_reset.v

# Reset gates left to ABC, since the top's netlist comes out of reset known
export SYNTH_RESET_GATE_CELLS = 0
