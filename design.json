{
  "top": "pipewort_chip",
  "files": [
    "rtl/pipewort_pkg.sv",
    "rtl/acq.sv",
    "rtl/acq_code_generator.sv",
    "rtl/acq_column.sv",
    "rtl/acq_dump.sv",
    "rtl/acq_peak.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/code_memory.sv",
    "rtl/grid.sv",
    "rtl/loop.sv",
    "rtl/loop_divider.sv",
    "rtl/loop_sync.sv",
    "rtl/mbist.sv",
    "rtl/message.sv",
    "rtl/message_deinterleave.sv",
    "rtl/message_page.sv",
    "rtl/message_rlm.sv",
    "rtl/message_subframe.sv",
    "rtl/message_viterbi.sv",
    "rtl/pipewort_chip.sv",
    "rtl/pipewort_core.sv",
    "rtl/regs.sv",
    "rtl/regs_bridge.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_buffer.sv",
    "rtl/sample_fifo.sv",
    "rtl/sample_port.sv",
    "rtl/spi.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/track.sv",
    "rtl/track_code.sv",
    "rtl/track_correlator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "sample_clk",
      "period_ns": 61.09,
      "target_ns": 61.09
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "test_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pipewort_tb",
    "files": [
      "tb/pipewort_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=spi",
      "+test=search",
      "+test=track",
      "+test=message",
      "+test=resets",
      "+test=bist",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pipewort_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_acq_pass_cycles",
    "claimed": 16368
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Built-In Self-Test of Configurable Cores in SoCs Using Embedded Processor Dynamic Reconfiguration",
      "Mixed PLB and Interconnect BIST for FPGAs Without Fault-Free Assumptions"
    ]
  }
}
