source $platform_dir/setRC.tcl

# clock wires run on the upper layers
set_wire_rc -clock -layer M5
