{
  "top": "sae",
  "files": [
    "rtl/sae.v",
    "rtl/sae_arbiter.v",
    "rtl/sae_back.v",
    "rtl/sae_bank.v",
    "rtl/sae_bist.v",
    "rtl/sae_clock_gate.v",
    "rtl/sae_clock_mux.v",
    "rtl/sae_combine.v",
    "rtl/sae_csr.v",
    "rtl/sae_fpadd.v",
    "rtl/sae_front.v",
    "rtl/sae_ingress.v",
    "rtl/sae_lane.v",
    "rtl/sae_map.v",
    "rtl/sae_memport.v",
    "rtl/sae_queue.v",
    "rtl/sae_ram_data.v",
    "rtl/sae_ram_tag.v",
    "rtl/sae_reset_sync.v",
    "rtl/sae_sort.v",
    "rtl/sae_sync.v",
    "rtl/sae_tport.v",
    "rtl/sae_window.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sae_tb",
    "files": [
      "model/sae_model_pkg.sv",
      "tb/sae_tb_pkg.sv",
      "tb/sae_mem_agent.sv",
      "tb/sae_tb_reset_take.sv",
      "tb/sae_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst +then=reset_events",
      "+test=memport",
      "+test=races",
      "+test=forwarding",
      "+test=registers +then=reload_writes",
      "+test=bist",
      "+test=bist_fault +data_fault=u_data_b +tag_fault=u_tag_b",
      "+test=reset_core +then=tport_review2",
      "+test=reset_domains +then=tport_reset +tp_late_seed=1",
      "+test=reset_all +then=tport_review",
      "+test=reset_sweep +then=status_writes"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/sae_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
