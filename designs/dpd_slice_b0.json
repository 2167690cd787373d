{
  "top": "dpd_slice",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/dpd_slice.sv",
    "rtl/dpd_beamformer.sv",
    "rtl/dpd_envelope.sv",
    "rtl/dpd_basis.sv",
    "rtl/dpd_coupling.sv",
    "rtl/dpd_corrector.sv",
    "rtl/dpd_precoder.sv",
    "rtl/dpd_slice_store.sv",
    "rtl/dpd_ram_256x64.sv",
    "rtl/dpd_ram_256x128.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tb_dpd_tile",
    "files": [
      "rtl/dpd_tile.sv",
      "rtl/dpd_input.sv",
      "rtl/dpd_passthrough.sv",
      "rtl/dpd_clock_gate.sv",
      "rtl/dpd_control.sv",
      "rtl/dpd_ahb_slave.sv",
      "rtl/dpd_registers.sv",
      "rtl/dpd_config_master.sv",
      "rtl/dpd_sequencer.sv",
      "rtl/dpd_summer.sv",
      "rtl/dpd_converter_fifo.sv",
      "rtl/dpd_tx_capture.sv",
      "rtl/dpd_obs_capture.sv",
      "rtl/dpd_regfile_128x64.sv",
      "rtl/dpd_reset_sync.sv",
      "rtl/dpd_sync.sv",
      "rtl/dpd_toggle_sync.sv",
      "tb/tb_ahb_monitor.sv",
      "tb/tb_dpd_tile.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+case=tests/cases/workload",
      "+case=tests/cases/ahb",
      "+case=tests/cases/capture",
      "+case=tests/cases/dac_fast",
      "+case=tests/cases/dac_slow",
      "+case=tests/cases/reset_random +verilator+rand+reset+2 +verilator+seed+5",
      "+case=tests/cases/resets",
      "+case=tests/cases/slice_enable",
      "+case=tests/cases/swaps",
      "+case=tests/cases/symbols",
      "+case=tests/cases/extremes",
      "+case=tests/cases/meet"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpd_slice_b0/config.mk",
    "sdc": [
      "constraints/dpd_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
