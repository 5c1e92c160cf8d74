{
  "top": "citrine_srp",
  "files": [
    "rtl/citrine_pkg.sv",
    "rtl/adc_input.sv",
    "rtl/assoc_comparator.sv",
    "rtl/association.sv",
    "rtl/async_fifo.sv",
    "rtl/bearing.sv",
    "rtl/bus_pipe.sv",
    "rtl/citrine_srp.sv",
    "rtl/clock_controller.sv",
    "rtl/clock_gate.sv",
    "rtl/cordic.sv",
    "rtl/degarbler.sv",
    "rtl/fe_config.sv",
    "rtl/fe_crossing.sv",
    "rtl/host_link.sv",
    "rtl/interrogation_sequencer.sv",
    "rtl/list_writer.sv",
    "rtl/modec_framer.sv",
    "rtl/modes_reader.sv",
    "rtl/modes_receiver.sv",
    "rtl/pulse_detector.sv",
    "rtl/reply_merge.sv",
    "rtl/reply_path.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_port.sv",
    "rtl/sync_cell.sv",
    "rtl/threat_detector.sv",
    "rtl/tmr_register.sv",
    "rtl/tracker.sv",
    "rtl/window_timer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_fe",
      "period_ns": 10.416,
      "target_ns": 10.416
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_fe_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_core_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "citrine_srp_tb",
    "files": [
      "tb/citrine_srp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets_fe",
      "+test=resets_core",
      "+test=resets_min +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=formation",
      "+test=window_edge",
      "+test=host_errors",
      "+test=host_flow",
      "+test=modes",
      "+test=modec_garble",
      "+test=advisories",
      "+test=whisper_shout"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/citrine_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_assoc_cycles_per_reply",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
