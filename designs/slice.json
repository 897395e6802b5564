{
  "top": "dbf_slice",
  "files": [
    "rtl/common/dbf_clock_gate.sv",
    "rtl/common/dbf_clock_mux.sv",
    "rtl/common/dbf_reset_synchronizer.sv",
    "rtl/common/dbf_synchronizer.sv",
    "rtl/common/dbf_sram_2p_256x32.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.2338,
      "target_ns": 7.2338
    },
    {
      "port": "rx_clk",
      "period_ns": 21.7014,
      "target_ns": 21.7014
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dbf_chip_tb",
    "files": [
      "rtl/common/dbf_sram_1p_256x32.sv",
      "rtl/common/dbf_sram_1p_256x64.sv",
      "rtl/control/*.sv",
      "rtl/spine/*.sv",
      "rtl/chip/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=delays",
      "+test=spi",
      "+test=tracker",
      "+test=lanes",
      "+test=tx_phases",
      "+test=resets",
      "+test=lane_resets",
      "+test=lane_stops",
      "+test=lane_restarts"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dbf_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
