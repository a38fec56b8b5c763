{
  "top": "rdc",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/interface.rst",
  "model": "model/rdc_ref_pkg.sv",
  "macros": ["fakeram7_256x32", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/rdc_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["Architecture SoC-FPGA pour la mesure temps réel par traitement d'image"]}
}
