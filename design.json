{
  "top": "cdef_search",
  "files": [
    "rtl/cdef_sync.sv",
    "rtl/cdef_reset_sync.sv",
    "rtl/cdef_clock_gate.sv",
    "rtl/cdef_sram_256x128.sv",
    "rtl/cdef_sram_256x256.sv",
    "rtl/cdef_sram_256x32.sv",
    "rtl/cdef_input_port.sv",
    "rtl/cdef_sb_walker.sv",
    "rtl/cdef_unpack.sv",
    "rtl/cdef_input_buffer.sv",
    "rtl/cdef_direction.sv",
    "rtl/cdef_tap_gen.sv",
    "rtl/cdef_front.sv",
    "rtl/cdef_filter_lane.sv",
    "rtl/cdef_error_tree.sv",
    "rtl/cdef_error_acc.sv",
    "rtl/cdef_datapath.sv",
    "rtl/cdef_error_tables.sv",
    "rtl/cdef_scorer.sv",
    "rtl/cdef_best_store.sv",
    "rtl/cdef_selector.sv",
    "rtl/cdef_preset_out.sv",
    "rtl/cdef_selection.sv",
    "rtl/cdef_ring.sv",
    "rtl/cdef_frame_ctrl.sv",
    "rtl/cdef_search.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.962,
      "target_ns": 0.962
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cdef_search_tb",
    "files": [
      "tb/cdef_search_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=back_to_back,commit_back_to_back",
      "+test=sizes",
      "+test=directions,first_pairing",
      "+test=core_reset,preset_first,reset_handshake",
      "+test=ring_reset,reset_edges,ring_reset_copy",
      "+test=config,ring_framing,ring_cut,ring_idle",
      "+test=preset_hold",
      "+test=stalls +seed=2 +case=noisy",
      "+test=stalls +seed=3 +case=edge",
      "+test=impulses,far_taps"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cdef_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "sb_cycles_at_16_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "AV1 Bitstream and Decoding Process Specification, section 7.15",
      "The Daala Directional Deringing Filter (Valin)"
    ]
  }
}