{
  "top": "tranent_vpu",
  "files": [
    "rtl/tranent_vpu.sv",
    "rtl/vpu_sequencer.sv",
    "rtl/vpu_link_fifo.sv",
    "rtl/vpu_credit.sv",
    "rtl/vpu_replay_ring.sv",
    "rtl/vpu_scoreboard.sv",
    "rtl/vpu_regs.sv",
    "rtl/vpu_event_counter.sv",
    "rtl/vpu_load_delay.sv",
    "rtl/vpu_reset_sync.sv",
    "rtl/vpu_sync.sv",
    "rtl/vpu_slice.sv",
    "rtl/vpu_lane.sv",
    "rtl/vpu_multiplier.sv",
    "rtl/vpu_commit_buffer.sv",
    "rtl/vpu_regbank.sv",
    "rtl/vpu_regbank_copy.sv",
    "rtl/vpu_regfile_32x46.sv",
    "rtl/vpu_secded_correct.sv",
    "rtl/vpu_secded_decode.sv",
    "rtl/vpu_secded_encode.sv",
    "rtl/vpu_clock_gate.sv",
    "rtl/vpu_checker.sv",
    "rtl/vpu_compare.sv",
    "rtl/vpu_scratchpad.sv",
    "rtl/vpu_store_buffer.sv",
    "rtl/vpu_sram_256x128.sv",
    "rtl/vpu_sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.869,
      "target_ns": 0.869
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tranent_vpu_tb",
    "files": [
      "tb/tranent_vpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dependent",
      "+test=loadstore",
      "+test=vin_credit",
      "+test=mismatch_one",
      "+test=mismatch_fatal",
      "+test=bank_errors",
      "+test=spad_errors +upset_a=u_slice_shadow0,30,1,1 +upset_b=u_slice_shadow1:u_copy_b,31,4000000000,1 +upset_c=u_slice_main1,29,b,1 +upset_d=u_checker:u_data_low,200,100000000,32 +upset_e=u_checker:u_check,232,80,7 +upset_f=u_slice_main0:g_pair[1],25,c00000200,1 +upset_g=1.:u_copy_a,24,b,1",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb_regs",
      "+test=hazards"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vpu_ref.py",
  "macros": [
    "vpu_slice",
    "vpu_checker",
    "fakeregfile_32x46",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/grade_1150/tranent_vpu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Process Variation in Near-Threshold Wide SIMD Architectures, Appendix B and Section 1",
      "Synctium: a Near-Threshold Stream Processor, Section 2"
    ]
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "generated": "by scripts/grade_configs.py for the 1150 grade from designs/tranent_vpu.json"
}
