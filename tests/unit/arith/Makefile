ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE := $(ROOT)/tests/unit/arith
BUILD ?= $(ROOT)/build/unit/arith
PACKAGE ?= $(ROOT)/rtl/atu_pkg.sv
SEED ?= 1

VERILATOR_FLAGS := --binary --timing -Wall -Wno-UNUSEDPARAM -j 2

OP_UNIT_RTL := $(PACKAGE) $(ROOT)/rtl/atu_leading_zeros.sv $(ROOT)/rtl/atu_align.sv $(ROOT)/rtl/atu_fp_add.sv $(ROOT)/rtl/atu_op_unit.sv
REDUCE_RTL := $(OP_UNIT_RTL) $(ROOT)/rtl/atu_at_least_two.sv $(ROOT)/rtl/atu_compact.sv $(ROOT)/rtl/atu_tree.sv $(ROOT)/rtl/atu_reduce.sv

.PHONY: all op_unit reduce
all: op_unit reduce

op_unit:
	mkdir -p $(BUILD)/op_unit
	python3 $(HERE)/op_unit_vectors.py --seed $(SEED) $(BUILD)/op_unit/vectors.txt
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/op_unit --top-module op_unit_tb $(OP_UNIT_RTL) $(HERE)/op_unit_tb.sv
	$(BUILD)/op_unit/Vop_unit_tb +vectors=$(BUILD)/op_unit/vectors.txt

reduce:
	mkdir -p $(BUILD)/reduce
	python3 $(HERE)/reduce_vectors.py --package $(PACKAGE) --seed $(SEED) $(BUILD)/reduce/vectors.txt
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/reduce --top-module reduce_tb $(REDUCE_RTL) $(HERE)/reduce_tb.sv
	$(BUILD)/reduce/Vreduce_tb +vectors=$(BUILD)/reduce/vectors.txt
