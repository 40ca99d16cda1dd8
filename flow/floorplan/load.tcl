proc read_libraries {corner} {
  foreach lib $::env(LIBS_$corner) {
    read_liberty $lib
  }
}

proc read_timing {corner} {
  read_libraries $corner
  read_sdc $::env(SDC)
  source $::env(LAYER_RC)
  set_dont_use $::env(DONT_USE)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}
