tb/models/asap7_cells.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram7_256x256.sv
tb/models/fakeram7_256x32.sv
