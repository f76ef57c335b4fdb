# Pins by edge, in bit order, as pins.py placed them

source [file dirname [info script]]/platform.tcl
load_stage macros
source $flow_dir/pins/pins_place.tcl
save_stage pins
