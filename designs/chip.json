{
  "top": "dbf_chip",
  "files": [
    "rtl/common/*.sv",
    "rtl/slice/*.sv",
    "rtl/control/*.sv",
    "rtl/spine/*.sv",
    "rtl/chip/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.2338,
      "target_ns": 7.2338
    },
    {
      "port": "rx_clk[0]",
      "period_ns": 21.7014,
      "target_ns": 21.7014
    },
    {
      "port": "rx_clk[1]",
      "period_ns": 21.7014,
      "target_ns": 21.7014
    },
    {
      "port": "rx_clk[2]",
      "period_ns": 21.7014,
      "target_ns": 21.7014
    },
    {
      "port": "rx_clk[3]",
      "period_ns": 21.7014,
      "target_ns": 21.7014
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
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
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=delays",
      "+test=spi",
      "+test=tracker",
      "+test=lanes",
      "+test=tx_phases",
      "+test=resets",
      "+test=lane_resets",
      "+test=lane_start",
      "+test=lane_stops",
      "+test=lane_restarts"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dbf_model.py",
  "macros": [
    "dbf_slice",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/chip/config.mk",
    "sdc": [
      "constraints/chip_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
