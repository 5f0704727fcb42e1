-f tb/models/files.f
rtl/cdef_sync.sv
rtl/cdef_reset_sync.sv
rtl/cdef_clock_gate.sv
rtl/cdef_ring.sv
rtl/cdef_frame_ctrl.sv
tb/unit/control/tb_control.sv
