{
  "top": "dpd_tile",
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
    "rtl/dpd_ram_256x128.sv",
    "build/eco1/src/rtl/dpd_tile.sv",
    "rtl/dpd_input.sv",
    "rtl/dpd_passthrough.sv",
    "rtl/dpd_clock_gate.sv",
    "build/eco1/src/rtl/dpd_control.sv",
    "rtl/dpd_ahb_slave.sv",
    "build/eco1/src/rtl/dpd_registers.sv",
    "rtl/dpd_config_master.sv",
    "rtl/dpd_sequencer.sv",
    "build/eco1/src/rtl/dpd_summer.sv",
    "rtl/dpd_converter_fifo.sv",
    "rtl/dpd_tx_capture.sv",
    "rtl/dpd_obs_capture.sv",
    "rtl/dpd_regfile_128x64.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_sync.sv",
    "rtl/dpd_toggle_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_dac",
      "period_ns": 3.5556,
      "target_ns": 3.5556
    },
    {
      "port": "clk_obs",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "clk_fab",
      "period_ns": 2.6667,
      "target_ns": 2.6667
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dac_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_obs_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_dpd_tile",
    "files": [
      "build/eco1/src/tb/tb_ahb_monitor.sv",
      "build/eco1/src/tb/tb_dpd_tile.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "plusargs": [
      "+case=build/eco1/src/tests/cases/workload",
      "+case=build/eco1/src/tests/cases/ahb",
      "+case=build/eco1/src/tests/cases/capture",
      "+case=build/eco1/src/tests/cases/dac_fast",
      "+case=build/eco1/src/tests/cases/dac_slow",
      "+case=build/eco1/src/tests/cases/reset_random +verilator+rand+reset+2 +verilator+seed+5",
      "+case=build/eco1/src/tests/cases/resets",
      "+case=build/eco1/src/tests/cases/slice_enable",
      "+case=build/eco1/src/tests/cases/swaps",
      "+case=build/eco1/src/tests/cases/symbols",
      "+case=build/eco1/src/tests/cases/extremes",
      "+case=build/eco1/src/tests/cases/meet"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/dpd_model.py",
  "macros": [
    "dpd_slice",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpd_tile_b0/config.mk",
    "sdc": [
      "constraints/dpd_tile.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
