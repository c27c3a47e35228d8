{
  "top": "tsn_switch",
  "files": [
    "rtl/tsn_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/eg.sv",
    "rtl/eg_bank.sv",
    "rtl/eg_pages.sv",
    "rtl/eg_prefetch.sv",
    "rtl/eg_queues.sv",
    "rtl/eg_write.sv",
    "rtl/gate.sv",
    "rtl/gate_offset.sv",
    "rtl/gate_phase.sv",
    "rtl/ing.sv",
    "rtl/ing_crc.sv",
    "rtl/ing_fifo.sv",
    "rtl/ing_parse.sv",
    "rtl/ing_queue.sv",
    "rtl/ing_queue_pages.sv",
    "rtl/ing_reasm.sv",
    "rtl/ing_rx.sv",
    "rtl/mm_tx.sv",
    "rtl/mm_tx_crc.sv",
    "rtl/mm_tx_encode.sv",
    "rtl/mm_tx_ptp.sv",
    "rtl/mm_tx_select.sv",
    "rtl/port_regs.sv",
    "rtl/tsn_port.sv",
    "rtl/apb_slave.sv",
    "rtl/psfp.sv",
    "rtl/psfp_decide.sv",
    "rtl/psfp_lookup.sv",
    "rtl/psfp_meter.sv",
    "rtl/psfp_tables.sv",
    "rtl/sram_256x64_late.sv",
    "rtl/sram_256x32_late.sv",
    "rtl/ptp_timer.sv",
    "rtl/regs_core.sv",
    "rtl/xbar.sv",
    "rtl/xbar_alloc.sv",
    "rtl/xbar_lane.sv",
    "rtl/tsn_switch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsn_tb",
    "files": [
      "model/tsn_model_pkg.sv",
      "tb/tsn_tb_pkg.sv",
      "tb/tsn_port_tb.sv",
      "tb/tsn_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=preemption",
      "+test=errors",
      "+test=egress_stress",
      "+test=psfp",
      "+test=cqf_gates",
      "+test=overload",
      "+test=ptp",
      "+test=apb_irq",
      "+test=resets",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tsn_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "tsn_port"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tsn_switch.func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}