rtl/cdef_sync.sv
rtl/cdef_reset_sync.sv
rtl/cdef_clock_gate.sv
rtl/cdef_sram_256x128.sv
rtl/cdef_sram_256x256.sv
rtl/cdef_sram_256x32.sv
rtl/cdef_input_port.sv
rtl/cdef_sb_walker.sv
rtl/cdef_unpack.sv
rtl/cdef_input_buffer.sv
rtl/cdef_direction.sv
rtl/cdef_tap_gen.sv
rtl/cdef_front.sv
rtl/cdef_filter_lane.sv
rtl/cdef_error_tree.sv
rtl/cdef_error_acc.sv
rtl/cdef_datapath.sv
rtl/cdef_error_tables.sv
rtl/cdef_scorer.sv
rtl/cdef_best_store.sv
rtl/cdef_selector.sv
rtl/cdef_preset_out.sv
rtl/cdef_selection.sv
rtl/cdef_ring.sv
rtl/cdef_frame_ctrl.sv
rtl/cdef_search.sv
