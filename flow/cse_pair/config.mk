PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

export DESIGN_NAME = cse_pair
export DESIGN_NICKNAME = cse_pair
export PLATFORM = ihp-sg13g2

# the file list is the design description's, so the bench and the flow read the same rtl
PAIR_VERILOG ?= $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/cse_pair.json'))['files']))")
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(PAIR_VERILOG))
PAIR_SDC ?= constraints/cse_pair_flow.sdc
export SDC_FILE = $(PROJECT_ROOT)/$(PAIR_SDC)

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/scripts/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8316
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_MIN_FLOPS = 8
# the row merge's label entries: the entry to write is chosen at the end of the merge
export DATA_SELECT_REGISTERS = *.entry_box
export NUM_CORES = 4
