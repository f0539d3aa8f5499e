{
  "top": "zurna_ofe",
  "files": [
    "rtl/zo_pkg.sv",
    "rtl/zo_sync.sv",
    "rtl/zo_reset_sync.sv",
    "rtl/zo_clock_gate.sv",
    "rtl/zo_sram_256x128.sv",
    "rtl/zo_sram_256x64.sv",
    "rtl/zo_ahb_regs.sv",
    "rtl/zo_cdc.sv",
    "rtl/zo_cordic.sv",
    "rtl/zo_core_regs.sv",
    "rtl/zo_derot.sv",
    "rtl/zo_derot_table.sv",
    "rtl/zo_fft.sv",
    "rtl/zo_fft_cmul.sv",
    "rtl/zo_fft_coarse_rom.sv",
    "rtl/zo_fft_fine_rom.sv",
    "rtl/zo_fft_twiddle.sv",
    "rtl/zo_guard.sv",
    "rtl/zo_loops.sv",
    "rtl/zo_mem_rd.sv",
    "rtl/zo_mem_rd_fifo.sv",
    "rtl/zo_mem_rd_stream.sv",
    "rtl/zo_mem_wr.sv",
    "rtl/zo_p1.sv",
    "rtl/zo_p1_combine.sv",
    "rtl/zo_p1_conjugate_product.sv",
    "rtl/zo_p1_octant.sv",
    "rtl/zo_p1_shift.sv",
    "rtl/zo_pilot.sv",
    "rtl/zo_pilot_queue.sv",
    "rtl/zo_resamp.sv",
    "rtl/zo_resamp_farrow.sv",
    "rtl/zo_seq.sv",
    "rtl/zurna_ofe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
    "top": "zurna_tb",
    "files": [
      "tb/zo_tb_memory.sv",
      "tb/zo_tb_ahb.sv",
      "tb/zurna_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=p1",
      "+test=timing",
      "+test=inter",
      "+test=stalls +seed=1",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=pilots",
      "+test=offset",
      "+test=acquisition"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/zurna/top.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles_4k",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
