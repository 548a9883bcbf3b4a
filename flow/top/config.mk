export PLATFORM = asap7
export DESIGN_NAME = atu

# SOURCES
# The partition is a hard macro here and enters as the cell of its abstract's Liberty, so its own file is left
# out. Its submodules are read but never elaborated.
TOP_RTL ?= $(filter-out rtl/atu_partition.sv,$(sort $(wildcard rtl/*.sv)))
export VERILOG_FILES = $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = flow/constraints/atu_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# PARTITION ABSTRACT
TOP_ABSTRACT_DIR ?= build/atu/abstract
export ADDITIONAL_LEFS = $(TOP_ABSTRACT_DIR)/atu_partition.lef
export ADDITIONAL_LIBS = $(TOP_ABSTRACT_DIR)/atu_partition_slow.lib

# SYNTHESIS
# LVT comes first, so flops and clock buffers are LVT. SLVT is there for the deepest paths only.
export ASAP7_USE_VT = LVT RVT SLVT

# Every module keeps its hierarchy, so cells can be counted per unit.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock full-adder map gives slow ripple adders at this period, so adders go to ABC instead.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
