{
  "top": "hunza_div",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 8.203,
      "target_ns": 8.203
    },
    {
      "port": "clk_adc",
      "period_ns": 15.38,
      "target_ns": 15.38
    },
    {
      "port": "hclk",
      "period_ns": 16.666,
      "target_ns": 16.666
    },
    {
      "port": "test_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hunza_div_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/tuner_source.sv",
      "tb/fft_monitor.sv",
      "tb/mrc_agent.sv",
      "tb/hunza_div_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=isdbt",
      "+test=open_loop",
      "+test=fade",
      "+test=mode_change",
      "+test=clean_8k",
      "+test=resets",
      "+test=idle",
      "+test=ahb",
      "+test=combiner",
      "+test=lockstep",
      "+test=shift"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/hunza_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hunza_div/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dvbt_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
