{
  "top": "dpd_tile",
  "files": [
    "build/fix/eco2/src/rtl/dpd_pkg.sv",
    "build/fix/eco2/src/rtl/dpd_slice.sv",
    "build/fix/eco2/src/rtl/dpd_beamformer.sv",
    "build/fix/eco2/src/rtl/dpd_envelope.sv",
    "build/fix/eco2/src/rtl/dpd_basis.sv",
    "build/fix/eco2/src/rtl/dpd_coupling.sv",
    "build/fix/eco2/src/rtl/dpd_corrector.sv",
    "build/fix/eco2/src/rtl/dpd_precoder.sv",
    "build/fix/eco2/src/rtl/dpd_slice_store.sv",
    "build/fix/eco2/src/rtl/dpd_ram_256x64.sv",
    "build/fix/eco2/src/rtl/dpd_ram_256x128.sv",
    "build/fix/eco2/src/rtl/dpd_tile.sv",
    "build/fix/eco2/src/rtl/dpd_input.sv",
    "build/fix/eco2/src/rtl/dpd_passthrough.sv",
    "build/fix/eco2/src/rtl/dpd_clock_gate.sv",
    "build/fix/eco2/src/rtl/dpd_control.sv",
    "build/fix/eco2/src/rtl/dpd_ahb_slave.sv",
    "build/fix/eco2/src/rtl/dpd_registers.sv",
    "build/fix/eco2/src/rtl/dpd_config_master.sv",
    "build/fix/eco2/src/rtl/dpd_sequencer.sv",
    "build/fix/eco2/src/rtl/dpd_summer.sv",
    "build/fix/eco2/src/rtl/dpd_converter_fifo.sv",
    "build/fix/eco2/src/rtl/dpd_tx_capture.sv",
    "build/fix/eco2/src/rtl/dpd_obs_capture.sv",
    "build/fix/eco2/src/rtl/dpd_regfile_128x64.sv",
    "build/fix/eco2/src/rtl/dpd_reset_sync.sv",
    "build/fix/eco2/src/rtl/dpd_sync.sv",
    "build/fix/eco2/src/rtl/dpd_toggle_sync.sv"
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
      "build/fix/eco2/src/tb/tb_ahb_monitor.sv",
      "build/fix/eco2/src/tb/tb_dpd_tile.sv"
    ],
    "inc": [],
    "data": [
      "build/fix/eco2/src/tests/cases"
    ],
    "plusargs": [
      "+case=build/fix/eco2/src/tests/cases/workload",
      "+case=build/fix/eco2/src/tests/cases/ahb",
      "+case=build/fix/eco2/src/tests/cases/capture",
      "+case=build/fix/eco2/src/tests/cases/dac_fast",
      "+case=build/fix/eco2/src/tests/cases/dac_slow",
      "+case=build/fix/eco2/src/tests/cases/reset_random +verilator+rand+reset+2 +verilator+seed+5",
      "+case=build/fix/eco2/src/tests/cases/resets",
      "+case=build/fix/eco2/src/tests/cases/slice_enable",
      "+case=build/fix/eco2/src/tests/cases/swaps",
      "+case=build/fix/eco2/src/tests/cases/symbols",
      "+case=build/fix/eco2/src/tests/cases/extremes",
      "+case=build/fix/eco2/src/tests/cases/meet"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/fix/eco2/src/model/dpd_model.py",
  "macros": [
    "dpd_slice",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpd_tile_141/config.mk",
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
