export DESIGN_NAME = acq_top
export PLATFORM = asap7
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(LEVEL_SDC)

export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER = WC
export ASAP7_USE_VT = $(VT_LIST)

# The script that ABC_AREA selects maps for delay. With the default carry
# lookahead and no full-adder cells it gave the smallest lane that met 1 GHz.
export ADDER_MAP_FILE =
export ABC_AREA = 1
export CLOCK_GATE_MIN_FLOPS = 8

# partition and SRAMs as black boxes with their own views
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
