{
  "top": "ccs_top",
  "files": [
    "build/eco/rtl/common/clock_gate.sv",
    "build/eco/rtl/common/sram_128x64.sv",
    "build/eco/rtl/common/sram_256x128.sv",
    "build/eco/rtl/common/sram_256x34.sv",
    "build/eco/rtl/common/sram_256x256.sv",
    "build/eco/rtl/engine/fold_accumulator.sv",
    "build/eco/rtl/engine/fold_accumulator_update.sv",
    "build/eco/rtl/engine/fold_adapter_matcher.sv",
    "build/eco/rtl/engine/fold_band.sv",
    "build/eco/rtl/engine/fold_band_cell.sv",
    "build/eco/rtl/engine/fold_band_minimum.sv",
    "build/eco/rtl/engine/fold_beat_queue.sv",
    "build/eco/rtl/engine/fold_emitter.sv",
    "build/eco/rtl/engine/fold_emitter_lane.sv",
    "build/eco/rtl/engine/fold_engine.sv",
    "build/eco/rtl/engine/fold_front.sv",
    "build/eco/rtl/engine/fold_front_control.sv",
    "build/eco/rtl/engine/fold_front_ingress.sv",
    "build/eco/rtl/engine/fold_front_writer.sv",
    "build/eco/rtl/engine/fold_pass_buffer.sv",
    "build/eco/rtl/engine/fold_pass_buffer_reader.sv",
    "build/eco/rtl/engine/fold_template_store.sv",
    "build/eco/rtl/engine/fold_walker.sv",
    "build/eco/rtl/top/ccs_counters.sv",
    "build/eco/rtl/top/ccs_dispatcher.sv",
    "build/eco/rtl/top/ccs_ingress.sv",
    "build/eco/rtl/top/ccs_packer.sv",
    "build/eco/rtl/top/ccs_packer_queue.sv",
    "build/eco/rtl/top/ccs_regfile.sv",
    "build/eco/rtl/top/ccs_stream_port.sv",
    "build/eco/rtl/top/ccs_top.sv",
    "build/eco/rtl/top/ccs_trace_station.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "aclk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ccs_tb",
    "files": [
      "build/eco/tb/ccs_tb.sv",
      "build/eco/tb/ccs_tb_stream.sv",
      "build/eco/tb/ccs_tb_trace.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "eco/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=inserts2000",
      "+test=errors",
      "+test=limit_zero +cases=eco/tests/cases",
      "+test=limit_some +cases=eco/tests/cases",
      "+test=shared_window +cases=eco/tests/cases",
      "+test=limit_equal +cases=eco/tests/cases",
      "+test=limit_change +cases=eco/tests/cases",
      "+test=core_reset_limit +cases=eco/tests/cases",
      "+test=axi_reset_limit +cases=eco/tests/cases",
      "+test=registers +cases=eco/tests/cases",
      "+test=workload +cases=eco/tests/cases",
      "+test=hazards +cases=eco/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ccs_model.py",
  "macros": [
    "fold_engine",
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ccs_top/setup.tcl",
    "sdc": [
      "constraints/ccs_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_kbase",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
