# LAYOUT HOOKS
# Steps that the layout scripts ask for by name, written with the router's own commands.

# Clock nets held to their layers in global and detailed routing and in every later repair.
proc hold_clock_layers {nets layers} {
  if {[llength $nets] == 0} {
    fail "no clock nets to hold to $layers"
  }
  set_net_routing -layers $layers {*}[lmap net $nets {$net getName}]
  puts "clock layers: [llength $nets] nets held to $layers"
}

# The router's repair buffers reset nets against crosstalk, which no limit asks
# for, and builds them as chains of one-pin buffers that cost recovery slack.
# The setting is kept in the database, so it holds for every later stage.
proc skip_crosstalk_buffering {} {
  set_signoff_parts -noise_cures 0
  puts "crosstalk buffering off"
}

# A patch route's detailed routing can go on for half an hour clearing windows
# around a few markers that it cannot solve (the ECO stage of the first layouts
# of release 1.3). It stops after five minutes of wall time, and the patch route
# then routes the nets around those markers afresh in its next pass.
proc patch_route_limit {} {
  return {-droute_time_limit 300}
}
