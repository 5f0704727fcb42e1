tb/models/asap7_cells.sv
rtl/cdef_sync.sv
rtl/cdef_reset_sync.sv
rtl/cdef_ring.sv
rtl/cdef_frame_ctrl.sv
tb/unit/handshake/tb_handshake.sv
