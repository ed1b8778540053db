{
  "top": "pfb_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/ring_node.sv",
    "rtl/common/sram_1p_512x64.sv",
    "rtl/common/sram_2p_256x32.sv",
    "rtl/common/sync2.sv",
    "rtl/beam/beam_registers.sv",
    "rtl/beam/beam_registers_samp.sv",
    "rtl/beam/branch_output.sv",
    "rtl/beam/coef_store.sv",
    "rtl/beam/delay_line.sv",
    "rtl/beam/filter_control.sv",
    "rtl/beam/coef_multiplier.sv",
    "rtl/beam/mac_lane.sv",
    "rtl/beam/beam_filter.sv",
    "rtl/beam/complex_multiplier.sv",
    "rtl/beam/prefix_adder_40.sv",
    "rtl/beam/parity_accumulator.sv",
    "rtl/beam/twiddle_table.sv",
    "rtl/beam/checksum_weights_pkg.sv",
    "rtl/beam/checksum_input.sv",
    "rtl/beam/checksum_unit.sv",
    "rtl/beam/squarer.sv",
    "rtl/beam/energy_check.sv",
    "rtl/beam/radix4_butterfly.sv",
    "rtl/beam/skid_buffer.sv",
    "rtl/beam/fft_engine.sv",
    "rtl/beam/fft_core.sv",
    "rtl/beam/pfb_beam.sv",
    "rtl/top/beam_distributor.sv",
    "rtl/top/corridor_pipe.sv",
    "rtl/top/majority_vote.sv",
    "rtl/top/fault_collector.sv",
    "rtl/top/qualified_transfer.sv",
    "rtl/top/reorder_buffer.sv",
    "rtl/top/secded_pkg.sv",
    "rtl/top/secded_encode.sv",
    "rtl/top/secded_decode.sv",
    "rtl/top/scrubber.sv",
    "rtl/top/top_registers.sv",
    "rtl/top/pfb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_samp",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_samp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_pfb_top",
    "files": [
      "tb/models/sg13g2_slgcp_1.v",
      "tb/tb_pfb_pkg.sv",
      "tb/tb_ring_if.sv",
      "tb/tb_ring_agent.sv",
      "tb/tb_clock_reset.sv",
      "tb/tb_sample_driver.sv",
      "tb/tb_channel_scoreboard.sv",
      "tb/tb_fault_monitor.sv",
      "tb/tb_pfb_top.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=faults",
      "+test=reset_samp",
      "+test=reset_ring",
      "+test=scrub",
      "+test=bank_switch",
      "+test=input_faults",
      "+test=full_scale",
      "+test=registers",
      "+test=handshake",
      "+test=limits",
      "+test=test_reset"
    ],
    "defines": [
      "FUNCTIONAL"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "pfb_beam"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pfb_top/config.mk",
    "sdc": [
      "constraints/pfb_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
