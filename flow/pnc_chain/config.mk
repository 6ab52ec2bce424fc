# pnc_chain synthesis settings
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Design
export DESIGN_NAME = pnc_chain
export PLATFORM = asap7
export PLATFORM_DIR ?= $(PROJECT_DIR)/build/platform/asap7
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 $(PROJECT_DIR)/scripts/design_files.py $(PROJECT_DIR)/designs/pnc_chain.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/pnc_chain.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Symbol buffer SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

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

# Reset gates as library cells, which keep the netlist's reset free of X pessimism
export SYNTH_RESET_GATE_CELLS = 1
