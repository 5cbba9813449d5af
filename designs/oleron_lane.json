{
  "top": "oleron_lane",
  "files": [
    "rtl/oleron_pkg.sv",
    "rtl/oleron_clock_gate.sv",
    "rtl/oleron_regfile_bank.sv",
    "rtl/oleron_fma_compressor.sv",
    "rtl/oleron_fma_multiplier.sv",
    "rtl/oleron_fma_adder.sv",
    "rtl/oleron_fma_lzc.sv",
    "rtl/oleron_fma.sv",
    "rtl/oleron_int_alu.sv",
    "rtl/oleron_lane_operand.sv",
    "rtl/oleron_lane_result.sv",
    "rtl/oleron_lane_load.sv",
    "rtl/oleron_lane_store.sv",
    "rtl/oleron_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "oleron_tb",
    "files": [
      "rtl/oleron_clock_mux.sv",
      "rtl/oleron_reset_sync.sv",
      "rtl/oleron_iq.sv",
      "rtl/oleron_scoreboard.sv",
      "rtl/oleron_arbiter.sv",
      "rtl/oleron_sequencer.sv",
      "rtl/oleron_vpu.sv",
      "tb/oleron_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=random1 +seed=1",
      "+test=random2 +seed=2",
      "+test=random3 +seed=3",
      "+test=review +seed=4",
      "+test=vl +seed=5",
      "+test=counters +seed=6",
      "+test=reset +seed=7",
      "+test=reset_sweep +seed=8",
      "+test=reset_random +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=workload +seed=10"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/specification.rst",
  "model": "model/oleron_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "flow/lane/oleron_lane.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chain_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}