{
  "top": "fdps",
  "files": [
    "rtl/fdps_pkg.sv",
    "rtl/fdps.sv",
    "rtl/fdps_bank_pair.sv",
    "rtl/fdps_bist.sv",
    "rtl/fdps_booth_sum.sv",
    "rtl/fdps_clock_gate.sv",
    "rtl/fdps_complex_multiplier.sv",
    "rtl/fdps_engine.sv",
    "rtl/fdps_extend_weight.sv",
    "rtl/fdps_input.sv",
    "rtl/fdps_output.sv",
    "rtl/fdps_radix3.sv",
    "rtl/fdps_radix4.sv",
    "rtl/fdps_read_xbar.sv",
    "rtl/fdps_reset_sync.sv",
    "rtl/fdps_round.sv",
    "rtl/fdps_sequencer.sv",
    "rtl/fdps_sram.sv",
    "rtl/fdps_twiddle.sv",
    "rtl/fdps_write_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.14,
      "target_ns": 7.14
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fdps_tb",
    "files": [
      "tb/fdps_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rated",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=packet_offsets",
      "+test=short_packet",
      "+test=split_packet",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=bist",
      "+test=bist_release"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/fdps_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fdps_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
