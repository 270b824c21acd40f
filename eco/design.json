{
  "top": "longridge_dptx",
  "files": ["build/eco13/src/rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "lclk", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "pxclk", "period_ns": 1.6667, "target_ns": 1.6667},
    {"port": "fclk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "sclk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "lrst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "pxrst_n", "active": "low", "sync": false},
    {"port": "frst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "longridge_dptx_tb",
    "files": [
      "build/eco13/src/tb/dptx_tb_pkg.sv",
      "build/eco13/src/tb/dptx_line_rx.sv",
      "build/eco13/src/tb/dptx_fab_check.sv",
      "build/eco13/src/tb/longridge_dptx_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases/crc16.hex", "tests/cases/rs.hex", "tests/cases/scrambler.hex",
             "tests/cases/segment.hex", "tests/cases/phy.hex"],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_lrst +seed=2",
      "+test=reset_pxrst +seed=3",
      "+test=reset_frst +seed=4",
      "+test=reset_min +seed=5",
      "+test=collision +seed=6",
      "+test=sendall +seed=7 +hwm=1",
      "+test=linkloss +seed=8",
      "+test=bubbles +seed=9",
      "+test=oversize +seed=10",
      "+test=regs +seed=11",
      "+test=fabric +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dptx_ref.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x128", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_lane_bits_per_lclk", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
