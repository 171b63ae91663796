{
  "top": "bnd",
  "files": [
    "rtl/bnd_pkg.sv",
    "rtl/lib/bnd_ddr_out.sv",
    "rtl/lib/bnd_icg.sv",
    "rtl/lib/bnd_ram_cell.sv",
    "rtl/lib/bnd_ram_desc.sv",
    "rtl/lib/bnd_ram_link.sv",
    "rtl/lib/bnd_regfile.sv",
    "rtl/lib/bnd_reset_sync.sv",
    "rtl/lib/bnd_sync.sv",
    "rtl/cdc_fifo.sv",
    "rtl/cell_alloc.sv",
    "rtl/cfg_sync.sv",
    "rtl/eb_deframer.sv",
    "rtl/eb_gearbox.sv",
    "rtl/eb_rx.sv",
    "rtl/eb_tx.sv",
    "rtl/event_cross.sv",
    "rtl/fade_in.sv",
    "rtl/frame_check.sv",
    "rtl/frame_crc.sv",
    "rtl/frame_queue.sv",
    "rtl/laser_deframer.sv",
    "rtl/laser_gearbox.sv",
    "rtl/laser_rx.sv",
    "rtl/laser_tx.sv",
    "rtl/pkt_store.sv",
    "rtl/pkt_store_channel.sv",
    "rtl/regs.sv",
    "rtl/release_unit.sv",
    "rtl/reorder_window.sv",
    "rtl/rx_arrival.sv",
    "rtl/rx_desc_banks.sv",
    "rtl/rx_desc_map.sv",
    "rtl/rx_path.sv",
    "rtl/stats.sv",
    "rtl/tx_sched.sv",
    "rtl/bnd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "laser_rxc",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "laser_txc",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "eb_rxc",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "eb_txc",
      "period_ns": 1.28,
      "target_ns": 1.28
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_laser_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_laser_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_eb_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_eb_tx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bnd_tb",
    "files": [
      "model/bnd_model.sv",
      "tb/bnd_switch_source.sv",
      "tb/bnd_switch_sink.sv",
      "tb/bnd_fade_source.sv",
      "tb/bnd_ahb_master.sv",
      "tb/bnd_far_end.sv",
      "tb/bnd_tests.sv",
      "tb/bnd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +verilator+error+limit+1000",
      "+test=idle +seed=1 +verilator+error+limit+1000",
      "+test=reset_alone,reset_outputs +seed=2 +verilator+error+limit+1000",
      "+test=reset_mix +seed=3 +verilator+rand+reset+2 +verilator+seed+3 +verilator+error+limit+1000",
      "+test=reset_cross +seed=4 +verilator+error+limit+1000",
      "+test=loss +seed=31 +verilator+rand+reset+2 +verilator+seed+31 +verilator+error+limit+1000",
      "+test=config,config_edge +seed=6 +verilator+error+limit+1000",
      "+test=copies +seed=7 +verilator+error+limit+1000",
      "+test=backlog,full_queue +seed=8 +verilator+error+limit+1000",
      "+test=link,link_capacity +seed=9 +verilator+error+limit+1000",
      "+test=restart,skip_rate +seed=10 +verilator+error+limit+1000",
      "+test=random +seed=11 +verilator+error+limit+1000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bnd_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x34",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
