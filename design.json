{
  "top": "agadez_sdm",
  "files": [
    "rtl/sdm_bank_ram.sv",
    "rtl/sdm_clock_gate.sv",
    "rtl/sdm_gather_file.sv",
    "rtl/sdm_pointer_file.sv",
    "rtl/sdm_read_word_file.sv",
    "rtl/sdm_write_queue.sv",
    "rtl/sdm_align.sv",
    "rtl/sdm_clock_divider.sv",
    "rtl/sdm_clock_mux.sv",
    "rtl/sdm_clock_mux_fast.sv",
    "rtl/sdm_reset_sync.sv",
    "rtl/sdm_clocks.sv",
    "rtl/sdm_ingress.sv",
    "rtl/sdm_prefix_adder.sv",
    "rtl/sdm_multiplier.sv",
    "rtl/sdm_quantizer.sv",
    "rtl/sdm_regfile_128x64.sv",
    "rtl/sdm_regfile_64x64.sv",
    "rtl/sdm_section.sv",
    "rtl/sdm_loop.sv",
    "rtl/sdm_egress_arbiter.sv",
    "rtl/sdm_packer.sv",
    "rtl/sdm_sync_2ff.sv",
    "rtl/sdm_regs.sv",
    "rtl/sdm_dither_lfsr.sv",
    "rtl/sdm_spacing_check.sv",
    "rtl/sdm_sched.sv",
    "rtl/agadez_sdm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "agadez_sdm_tb",
    "files": [
      "tb/sdm_tb_pkg.sv",
      "tb/sdm_tb_ahb_master.sv",
      "tb/sdm_tb_channelizer.sv",
      "tb/sdm_tb_framer.sv",
      "tb/agadez_sdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.hex",
      "tests/cases/swaps.hex",
      "tests/cases/trim_edges.hex",
      "tests/cases/overload.hex",
      "tests/cases/resets.hex",
      "tests/cases/sync_traffic.hex",
      "tests/cases/egress_burst.hex",
      "tests/cases/latency.hex",
      "tests/cases/restart_trim.hex",
      "tests/cases/ahb_errors.hex",
      "tests/cases/sync_phase.hex",
      "tests/cases/full_tables.hex"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=swaps",
      "+test=trim_edges",
      "+test=overload",
      "+test=resets",
      "+test=sync_traffic",
      "+test=egress_burst",
      "+test=latency",
      "+test=restart_trim",
      "+test=ahb_errors",
      "+test=sync_phase",
      "+test=full_tables"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sdm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
