{
  "top": "fec_lane",
  "files": [
    "rtl/common/reset_synchronizer.sv",
    "rtl/common/bit_synchronizer.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_codeword_bank.sv",
    "rtl/lane/codeword_bank_port.sv",
    "rtl/lane/descriptor_queue.sv",
    "rtl/lane/lane_input_fifo.sv",
    "rtl/lane/deinterleaver.sv",
    "rtl/lane/llr_scaler.sv",
    "rtl/lane/lane_output.sv",
    "rtl/lane/fec_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "stompbox_fec_tb",
    "files": [
      "rtl/common/sram_map_bank.sv",
      "rtl/common/clocked_reset_synchronizer.sv",
      "rtl/common/cleared_bit_synchronizer.sv",
      "rtl/top/input_skid_buffer.sv",
      "rtl/top/marker_correlator.sv",
      "rtl/top/burst_aligner.sv",
      "rtl/top/realign_shifter.sv",
      "rtl/top/lane_dispatcher.sv",
      "rtl/top/register_bridge.sv",
      "rtl/top/control_registers.sv",
      "rtl/top/monitor_control.sv",
      "rtl/top/stompbox_fec.sv",
      "tb/stompbox_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=offsets",
      "+test=ready_drops +seed=1",
      "+test=ready_drops +seed=2",
      "+test=markers",
      "+test=bank_switch",
      "+test=registers",
      "+test=resets",
      "+test=reset_sweep",
      "+test=monitor"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/stompbox_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fec_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
