{
  "top": "lpm_class",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/lpm_hash_pkg.sv",
    "rtl/lpm_key_mask.sv",
    "rtl/lpm_hash.sv",
    "rtl/lpm_ecc_encode.sv",
    "rtl/lpm_ecc_decode.sv",
    "rtl/lpm_sync.sv",
    "rtl/lpm_clkgate.sv",
    "rtl/lpm_sram_256x128.sv",
    "rtl/lpm_class_way.sv",
    "rtl/lpm_stash.sv",
    "rtl/lpm_class.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lpm_tb",
    "files": [
      "rtl/lpm_fifo_ram.sv",
      "rtl/lpm_reset_sync.sv",
      "rtl/lpm_flush.sv",
      "rtl/lpm_apb_port.sv",
      "rtl/lpm_cmd_fifo.sv",
      "rtl/lpm_rsp_fifo.sv",
      "rtl/lpm_node_table.sv",
      "rtl/lpm_sequencer.sv",
      "rtl/lpm_update.sv",
      "rtl/lpm_sram_256x256.sv",
      "rtl/lpm_sram_2048x39.sv",
      "rtl/lpm_reset_gen.sv",
      "rtl/lpm_slot_timer.sv",
      "rtl/lpm_init.sv",
      "rtl/lpm_default_table.sv",
      "rtl/lpm_merge.sv",
      "rtl/lpm_nexthop.sv",
      "rtl/lpm_top.sv",
      "tb/lpm_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_class0",
    "plusargs": [
      "+test=workload",
      "+test=kickout",
      "+test=delete",
      "+test=defaults",
      "+test=ecc",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=idle_gate",
      "+test=macros",
      "+test=fifo_full",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lpm_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lpm_class.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
