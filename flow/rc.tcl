# Wire values

# Take the kit's layer values, then give M8 and M9 a resistance for the grid's drop
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
