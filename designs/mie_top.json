{
  "top": "mie_top",
  "files": [
    "rtl/mie_pkg.sv",
    "rtl/lib/mie_clock_gate.sv",
    "rtl/lib/mie_reset_sync.sv",
    "rtl/lib/mie_sync2.sv",
    "rtl/lib/mie_sram_256x64.sv",
    "rtl/lib/mie_sram_256x34.sv",
    "rtl/lib/mie_sram_64x256.sv",
    "rtl/lib/mie_sram_256x256.sv",
    "rtl/crypto/mie_gf64_mul.sv",
    "rtl/crypto/mie_hash.sv",
    "rtl/crypto/mie_prince.sv",
    "rtl/pc/mie_pc_agent.sv",
    "rtl/pc/mie_pc_delta.sv",
    "rtl/pc/mie_pc_egress.sv",
    "rtl/pc/mie_pc_fifo.sv",
    "rtl/pc/mie_pc_hashfeed.sv",
    "rtl/pc/mie_pc_ingress.sv",
    "rtl/pc/mie_pc_keys.sv",
    "rtl/pc/mie_pc_meta.sv",
    "rtl/pc/mie_pc_padfeed.sv",
    "rtl/pc/mie_pc_return.sv",
    "rtl/pc/mie_pc_tracker.sv",
    "rtl/pc/mie_pc_write_queue.sv",
    "rtl/pc/mie_pc.sv",
    "rtl/top/mie_top_ahb.sv",
    "rtl/top/mie_top_bank.sv",
    "rtl/top/mie_top_fifo.sv",
    "rtl/top/mie_top_logic.sv",
    "rtl/top/mie_top_port.sv",
    "rtl/top/mie_top_rebase.sv",
    "rtl/top/mie_top_regs.sv",
    "rtl/top/mie_top_reset.sv",
    "rtl/top/mie_top_secded_dec.sv",
    "rtl/top/mie_top_secded_enc.sv",
    "rtl/top/mie_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "clk_fabric",
      "period_ns": 1.428,
      "target_ns": 1.428
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mie_tb",
    "files": [
      "tb/mie_tb_pkg.sv",
      "tb/mie_tb_dram.sv",
      "tb/mie_tb_ahb.sv",
      "tb/mie_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=rebase",
      "+test=rebase_race",
      "+test=miss",
      "+test=poison",
      "+test=keys",
      "+test=stress",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=findings"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mie_ref.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_64x256",
    "mie_pc"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "flow/sdc/mie_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "sector_rate_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
