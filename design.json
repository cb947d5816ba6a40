{
  "top": "corydon_nle",
  "files": [
    "rtl/nle_pkg.sv",
    "rtl/nle_sync.sv",
    "rtl/nle_clock_gate.sv",
    "rtl/nle_sram_dec.sv",
    "rtl/nle_sram_err.sv",
    "rtl/nle_sram_acc.sv",
    "rtl/nle_sram_sched.sv",
    "rtl/nle_regport.sv",
    "rtl/nle_ingress.sv",
    "rtl/nle_history.sv",
    "rtl/nle_booth_mul.sv",
    "rtl/nle_lane.sv",
    "rtl/nle_sum.sv",
    "rtl/nle_regmap.sv",
    "rtl/nle_result.sv",
    "rtl/nle_sequencer.sv",
    "rtl/corydon_nle.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "corydon_nle_tb",
    "files": [
      "model/nle_ref_pkg.sv",
      "tb/corydon_nle_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=cases +seed=1",
      "+test=random +seed=1",
      "+test=windows +seed=1",
      "+test=link +seed=1",
      "+test=handshake +seed=1",
      "+test=resets +seed=1",
      "+test=lengths +seed=1",
      "+test=saturation +seed=1",
      "+test=conflicts +seed=1",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nle_ref_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/corydon_nle_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": 128
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Costa, Operadores Aritméticos de Baixo Consumo para Arquiteturas de Circuitos DSP",
      "Moreira, Estudo Comparativo de Multiplicadores CMOS Low-Power",
      "Costa, Bampi and Monteiro, Power Optimization Using Coding Methods on Arithmetic Operators"
    ]
  }
}
