{
  "top": "stompbox_fec",
  "files": [
    "build/eco/source/rtl/common/reset_synchronizer.sv",
    "build/eco/source/rtl/common/bit_synchronizer.sv",
    "build/eco/source/rtl/common/clock_gate.sv",
    "build/eco/source/rtl/common/sram_codeword_bank.sv",
    "build/eco/source/rtl/common/sram_map_bank.sv",
    "build/eco/source/rtl/lane/codeword_bank_port.sv",
    "build/eco/source/rtl/lane/descriptor_queue.sv",
    "build/eco/source/rtl/lane/lane_input_fifo.sv",
    "build/eco/source/rtl/lane/deinterleaver.sv",
    "build/eco/source/rtl/lane/llr_scaler.sv",
    "build/eco/source/rtl/lane/lane_output.sv",
    "build/eco/source/rtl/lane/fec_lane.sv",
    "build/eco/source/rtl/top/input_skid_buffer.sv",
    "build/eco/source/rtl/top/marker_correlator.sv",
    "build/eco/source/rtl/top/burst_aligner.sv",
    "build/eco/source/rtl/top/realign_shifter.sv",
    "build/eco/source/rtl/top/lane_dispatcher.sv",
    "build/eco/source/rtl/top/register_bridge.sv",
    "build/eco/source/rtl/top/control_registers.sv",
    "build/eco/source/rtl/top/monitor_control.sv",
    "build/eco/source/rtl/top/process_monitor.sv",
    "build/eco/source/rtl/top/stompbox_fec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_reg",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stompbox_fec_tb",
    "files": [
      "build/eco/source/tb/stompbox_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/source/tests/cases/",
      "+test=back_to_back +cases=build/eco/source/tests/cases/",
      "+test=offsets +cases=build/eco/source/tests/cases/",
      "+test=ready_drops +seed=1 +cases=build/eco/source/tests/cases/",
      "+test=ready_drops +seed=2 +cases=build/eco/source/tests/cases/",
      "+test=markers +cases=build/eco/source/tests/cases/",
      "+test=bank_switch +cases=build/eco/source/tests/cases/",
      "+test=registers +cases=build/eco/source/tests/cases/",
      "+test=resets +cases=build/eco/source/tests/cases/",
      "+test=reset_sweep +cases=build/eco/source/tests/cases/",
      "+test=monitor +cases=build/eco/source/tests/cases/",
      "+test=decoder_stall +cases=build/eco/source/tests/cases/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/source/model/stompbox_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "process_monitor",
    "fec_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "eco/decoder_stall/eco.mk",
    "sdc": [
      "constraints/stompbox_fec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_coded_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
