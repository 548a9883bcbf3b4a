{
  "top": "atu_partition",
  "files": [
    "rtl/atu_pkg.sv",
    "rtl/atu_align.sv",
    "rtl/atu_at_least_two.sv",
    "rtl/atu_bank.sv",
    "rtl/atu_clock_gate.sv",
    "rtl/atu_compact.sv",
    "rtl/atu_fp_add.sv",
    "rtl/atu_leading_zeros.sv",
    "rtl/atu_mbist.sv",
    "rtl/atu_op_unit.sv",
    "rtl/atu_partition.sv",
    "rtl/atu_reduce.sv",
    "rtl/atu_sram.sv",
    "rtl/atu_sync.sv",
    "rtl/atu_tree.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "atu_tb",
    "files": [
      "rtl/atu.sv",
      "rtl/atu_apb.sv",
      "rtl/atu_clock_mux.sv",
      "rtl/atu_group.sv",
      "rtl/atu_mbist_control.sv",
      "rtl/atu_request_buffer.sv",
      "rtl/atu_reset_sync.sv",
      "rtl/atu_return.sv",
      "rtl/atu_serializer.sv",
      "rtl/atu_sync_clear.sv",
      "tb/fakeram_256x64.sv",
      "tb/atu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=same_word",
      "+test=halves",
      "+test=stride",
      "+test=rounding",
      "+test=mixed",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=mbist +pclk_period_ns=11.07",
      "+test=mbist_fault +sram_fault_path=u_partition_7*u_sram_1_1 +sram_fault_row=255 +sram_fault_bit=5 +sram_fault_count=5",
      "+test=random"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_partition_0"
  },
  "spec": "doc/spec.rst",
  "model": "model/atu_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/partition/config.mk",
    "sdc": [
      "flow/constraints/atu_partition_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}