{
  "top": "rxeq_top",
  "files": [
    "rtl/rxeq_pkg.sv",
    "rtl/rxeq_sync.sv",
    "rtl/rxeq_rst_sync.sv",
    "rtl/rxeq_rst_hold.sv",
    "rtl/rxeq_icg.sv",
    "rtl/rxeq_clk_mux.sv",
    "rtl/rxeq_cap_ram.sv",
    "rtl/rxeq_sp_ram.sv",
    "rtl/rxeq_lane_fe.sv",
    "rtl/rxeq_ebuf.sv",
    "rtl/rxeq_deskew_select.sv",
    "rtl/rxeq_deskew.sv",
    "rtl/rxeq_cap_rd.sv",
    "rtl/rxeq_engine.sv",
    "rtl/rxeq_sweep.sv",
    "rtl/rxeq_train_ctl.sv",
    "rtl/rxeq_regs_port.sv",
    "rtl/rxeq_regs_core.sv",
    "rtl/rxeq_regs.sv",
    "rtl/rxeq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rx_clk0",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk1",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk2",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk3",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk4",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk5",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk6",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk7",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxeq_tb",
    "files": [
      "tb/rxeq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=empty",
      "+test=rate8",
      "+test=deskew",
      "+test=resets",
      "+test=reset_lengths +verilator+rand+reset+2",
      "+test=reset_transfers",
      "+test=stopped_clock",
      "+test=requests",
      "+test=regs_sweep",
      "+test=turn"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rxeq_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/rxeq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_turnaround_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
