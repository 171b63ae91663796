{
  "top": "bnd",
  "files": [
    "rtl/bnd_pkg.sv",
    "rtl/lib/bnd_icg.sv",
    "rtl/lib/bnd_sync.sv",
    "rtl/lib/bnd_reset_sync.sv",
    "rtl/lib/bnd_ram_cell.sv",
    "rtl/lib/bnd_ram_desc.sv",
    "rtl/lib/bnd_ram_link.sv",
    "rtl/lib/bnd_regfile.sv",
    "rtl/bnd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.68, "target_ns": 0.68},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "laser_rxc", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "laser_txc", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "eb_rxc", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "eb_txc", "period_ns": 1.28, "target_ns": 1.28}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false},
    {"port": "rst_laser_rx_n", "active": "low", "sync": false},
    {"port": "rst_laser_tx_n", "active": "low", "sync": false},
    {"port": "rst_eb_rx_n", "active": "low", "sync": false},
    {"port": "rst_eb_tx_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bnd_tb",
    "files": [],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": []
  },
  "spec": "doc/specification.rst",
  "model": "model/bnd_model.sv",
  "macros": ["fakeram7_256x256", "fakeram7_256x34", "fakeram7_256x32", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
