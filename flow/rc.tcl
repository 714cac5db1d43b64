# Wire parasitics for estimates

source $kit/setRC.tcl

# give M8 and M9 a resistance, which the kit lacks; they carry only supplies
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers
