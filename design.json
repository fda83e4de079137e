{
  "top": "murnau_csw",
  "files": [
    "rtl/ahb_regs.sv",
    "rtl/analysis_buffer.sv",
    "rtl/analysis_mac.sv",
    "rtl/clock_gate.sv",
    "rtl/coef_store.sv",
    "rtl/commutator.sv",
    "rtl/core_clock_ctrl.sv",
    "rtl/event_handshake.sv",
    "rtl/fft32.sv",
    "rtl/fft32_compress.sv",
    "rtl/fft32_quarter.sv",
    "rtl/fft32_stage.sv",
    "rtl/fft32_twiddle32.sv",
    "rtl/fft32_twiddle8.sv",
    "rtl/frame_switch.sv",
    "rtl/murnau_csw.sv",
    "rtl/passthrough.sv",
    "rtl/reset_sync.sv",
    "rtl/revision_tie.sv",
    "rtl/rotator.sv",
    "rtl/rx_fifo.sv",
    "rtl/rx_port.sv",
    "rtl/slot_scheduler.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync_cell.sv",
    "rtl/synthesis_buffer.sv",
    "rtl/synthesis_mac.sv",
    "rtl/table_store.sv",
    "rtl/tx_fifo.sv",
    "rtl/tx_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "clk_rx",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "clk_tx",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_pt",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_pt_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "murnau_csw_tb",
    "files": [
      "tb/murnau_csw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=swap",
      "+test=stop",
      "+test=ahb",
      "+test=resets,stop_core_reset",
      "+test=gap,full,clip",
      "+test=error_flags,flag_clear_race",
      "+test=events +seed=1",
      "+test=reset_sweep +seed=1 +sweep=2",
      "+test=hreset",
      "+test=tx_offset",
      "+test=restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/murnau.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/murnau_csw_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
