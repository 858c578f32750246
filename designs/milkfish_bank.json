{
  "top": "milkfish_bank",
  "files": [
    "rtl/common/milkfish_pkg.sv",
    "rtl/common/mf_sram_256x64.sv",
    "rtl/bank/mf_bank_lane.sv",
    "rtl/bank/mf_bank_control.sv",
    "rtl/bank/milkfish_bank.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "milkfish_tla_tb",
    "files": [
      "rtl/top/mf_front_pkg.sv",
      "rtl/common/mf_clock_gate.sv",
      "rtl/common/mf_regfile_32x46.sv",
      "rtl/common/mf_reset_sync.sv",
      "rtl/common/mf_sync.sv",
      "rtl/top/mf_addr_gen.sv",
      "rtl/top/mf_axi_slice.sv",
      "rtl/top/mf_bank_issue.sv",
      "rtl/top/mf_desc_store.sv",
      "rtl/top/mf_dir_lru.sv",
      "rtl/top/mf_dir_table.sv",
      "rtl/top/mf_fill_engine.sv",
      "rtl/top/mf_front.sv",
      "rtl/top/mf_front_addr_queue.sv",
      "rtl/top/mf_front_walk.sv",
      "rtl/top/mf_maint.sv",
      "rtl/top/mf_memside.sv",
      "rtl/top/mf_memport.sv",
      "rtl/top/mf_rbuf.sv",
      "rtl/top/mf_read_ctx.sv",
      "rtl/top/mf_regs.sv",
      "rtl/top/mf_ring_node.sv",
      "rtl/top/mf_ring_regs.sv",
      "rtl/top/mf_wb_engine.sv",
      "rtl/top/mf_wbuf.sv",
      "rtl/top/mf_write_ctx.sv",
      "rtl/top/mf_xbar.sv",
      "rtl/top/milkfish_tla.sv",
      "model/milkfish_ref_pkg.sv",
      "tb/mf_tb_pkg.sv",
      "tb/milkfish_tla_tb.sv"
    ],
    "instance": "dut.u_bank0",
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=maint +seed=2",
      "+test=copy +seed=3",
      "+test=hazard +seed=4",
      "+test=bounds +seed=5",
      "+test=errors +seed=6",
      "+test=ring +seed=7 +node=6",
      "+test=reset +seed=8 +node=11",
      "+test=random +seed=9 +node=3",
      "+test=random +seed=10 +node=12",
      "+test=forward +seed=11",
      "+test=policy +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/milkfish_ref_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bank/config.mk",
    "sdc": [
      "constraints/milkfish_bank.func.sdc"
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
