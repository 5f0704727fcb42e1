rtl/cdef_sram_256x128.sv
rtl/cdef_clock_gate.sv
rtl/cdef_sb_walker.sv
rtl/cdef_input_port.sv
rtl/cdef_unpack.sv
rtl/cdef_input_buffer.sv
rtl/cdef_direction.sv
rtl/cdef_tap_gen.sv
rtl/cdef_front.sv
tb/models/fakeram_256x128.sv
tb/models/asap7_cells.sv
tb/unit/front/cdef_front_tb.sv
