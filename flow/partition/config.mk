export PLATFORM = asap7
export DESIGN_NAME = atu_partition

# SOURCES
# flow/partition.mk lists the RTL files of this level in PARTITION_RTL.
export VERILOG_FILES = $(PARTITION_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = flow/constraints/atu_partition_func.sdc

# SRAM
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# SYNTHESIS
# LVT comes first, so flops and clock buffers are LVT. SLVT is loaded for timing repair only.
export ASAP7_USE_VT = LVT RVT SLVT

# Every module keeps its hierarchy, so cells can be counted per unit.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock full-adder map gives slow ripple adders at this period, so adders go to ABC instead.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
