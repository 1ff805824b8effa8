{
  "top": "ladyfish_dnc",
  "files": [
    "rtl/async_fifo.sv",
    "rtl/axi_line_address.sv",
    "rtl/axi_master.sv",
    "rtl/axi_read_stream.sv",
    "rtl/block_match.sv",
    "rtl/booth_multiplier.sv",
    "rtl/bus_sync.sv",
    "rtl/cfg_regs.sv",
    "rtl/chroma_halfband.sv",
    "rtl/clock_control.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/config_load.sv",
    "rtl/event_sync.sv",
    "rtl/exp_table.sv",
    "rtl/field_control.sv",
    "rtl/field_writer.sv",
    "rtl/lane_filter.sv",
    "rtl/leading_one.sv",
    "rtl/output_buffer.sv",
    "rtl/output_fetch.sv",
    "rtl/output_timing.sv",
    "rtl/prev_field_store.sv",
    "rtl/prev_line_stream.sv",
    "rtl/recip_table.sv",
    "rtl/reset_sync.sv",
    "rtl/row_store.sv",
    "rtl/sram_1024x64.sv",
    "rtl/steer_lane.sv",
    "rtl/steering_vector.sv",
    "rtl/structure_tensor.sv",
    "rtl/sync_2ff.sv",
    "rtl/tap_normalize.sv",
    "rtl/tap_weights.sv",
    "rtl/temporal_blend.sv",
    "rtl/vin_capture.sv",
    "rtl/window_feed.sv",
    "rtl/ladyfish_dnc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.259,
      "target_ns": 9.259
    },
    {
      "port": "vin_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "vout_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "mem_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_vin_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_vout_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_mem_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ladyfish_tb",
    "files": [
      "tb/dnc_model.sv",
      "tb/scoreboard.sv",
      "tb/axi_slave.sv",
      "tb/video_source.sv",
      "tb/video_sink.sv",
      "tb/register_host.sv",
      "tb/ladyfish_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=clock_stops",
      "+test=reset_vin",
      "+test=reset_core",
      "+test=reset_mem",
      "+test=reset_vout",
      "+test=reset_cfg",
      "+test=registers",
      "+test=axi_stress",
      "+test=frame_heights",
      "+test=live_changes",
      "+test=flush_pending"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/dnc_model.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_field_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
