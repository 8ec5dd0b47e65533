{
  "top": "mstb",
  "files": [
    "rtl/mstb_pkg.sv",
    "rtl/mstb_clock_gate.sv",
    "rtl/mstb_clock_mux.sv",
    "rtl/mstb_sync.sv",
    "rtl/mstb_reset_sync.sv",
    "rtl/mstb_stream_ram.sv",
    "rtl/mstb_unpacker_grammar.sv",
    "rtl/mstb_unpacker_msa.sv",
    "rtl/mstb_unpacker_pack.sv",
    "rtl/mstb_unpacker_queue.sv",
    "rtl/mstb_crc16.sv",
    "rtl/mstb_divider.sv",
    "rtl/mstb_ingress_deskew.sv",
    "rtl/mstb_framer_lock.sv",
    "rtl/mstb_clocks.sv",
    "rtl/mstb_ingress.sv",
    "rtl/mstb_framer.sv",
    "rtl/mstb_unpacker.sv",
    "rtl/mstb_stream_fifo.sv",
    "rtl/mstb_recovery.sv",
    "rtl/mstb_packer.sv",
    "rtl/mstb_config.sv",
    "rtl/mstb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.3333,
      "target_ns": 13.3333
    },
    {
      "port": "link_clk",
      "period_ns": 14.8148,
      "target_ns": 14.8148
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mstb_tb",
    "files": [
      "tb/mstb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=isolated",
      "+test=link_stop",
      "+test=blanking",
      "+test=reset_link",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_min",
      "+test=disable",
      "+test=mtp_phase",
      "+test=overflow",
      "+test=axi"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mstb_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/mstb/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_throughput_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
