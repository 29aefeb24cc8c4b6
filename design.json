{
  "top": "kearney_icp",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/ahb_slave.sv",
    "rtl/bridge.sv",
    "rtl/regs.sv",
    "rtl/intake.sv",
    "rtl/point_buffer.sv",
    "rtl/transform.sv",
    "rtl/voxel_index.sv",
    "rtl/search.sv",
    "rtl/nearest.sv",
    "rtl/gate.sv",
    "rtl/accumulator.sv",
    "rtl/solver.sv",
    "rtl/control.sv",
    "rtl/kearney_icp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "fabric_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_kearney_icp",
    "files": [
      "tb/tb_port_checker.sv",
      "tb/tb_kearney_icp.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=converge +budget",
      "+test=pivot",
      "+test=gate",
      "+test=ties",
      "+test=core_reset +budget",
      "+test=core_reset +fabric_phase_ns=14.571",
      "+test=fabric_reset +budget",
      "+test=fabric_reset +fabric_phase_ns=14.571",
      "+test=protocol +budget",
      "+test=limits +budget"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/kicp_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
