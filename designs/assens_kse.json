{
  "top": "assens_kse",
  "files": [
    "rtl/kse_pkg.sv",
    "rtl/kse_secded_pkg.sv",
    "rtl/kse_sync.sv",
    "rtl/kse_reset_sync.sv",
    "rtl/kse_clock_gate.sv",
    "rtl/kse_expander.sv",
    "rtl/kse_mac_lane.sv",
    "rtl/kse_coeff_adder.sv",
    "rtl/kse_acc_ctrl.sv",
    "rtl/kse_acc_ram.sv",
    "rtl/kse_ring_part.sv",
    "rtl/kse_partition.sv",
    "rtl/kse_ct_ingress.sv",
    "rtl/kse_ibuf_ram.sv",
    "rtl/kse_digit_unit.sv",
    "rtl/kse_group_issue.sv",
    "rtl/kse_body_mac.sv",
    "rtl/kse_result_mux.sv",
    "rtl/kse_control.sv",
    "rtl/kse_ring_top.sv",
    "rtl/assens_kse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "assens_kse_tb",
    "files": [
      "tb/assens_kse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke +case=tail771",
      "+test=random +case=rand_a +seed=1",
      "+test=random2 +case=rand_b +seed=2",
      "+test=workload +case=sustained",
      "+test=backpressure +case=smoke +seed=3",
      "+test=errors +case=errors +seed=4 +ecc_test_walk",
      "+test=resets +case=smoke +seed=5 +watchdog_ns=800000",
      "+test=r1 +case=cfg_a +seed=6",
      "+test=r2 +case=rand_a +seed=7",
      "+test=r5 +case=smoke +seed=8",
      "+test=r6 +case=n2048 +seed=9",
      "+test=review +case=cfg_a +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kse_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_128x64",
    "kse_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/assens_kse.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_cycles",
    "claimed": 96
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
