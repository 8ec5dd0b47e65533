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
# of release 1.3), so it is bounded, and the patch route then carries it on or
# routes the nets at the markers left afresh. The bound is a count of
# iterations, since a route bounded by wall time spends the time left on new
# starts, whose number follows the machine's load: release runs 23 and 24
# built one commit and signed off at +0.351 and +0.241 ns. Under that bound
# every pass that closed on release run 24's routed design did so by
# iteration 4 (the log counts from 0). With iteration 5 as the last, no pass
# of the ECO stages on that design took over 66 s and every patch closed
# within thirteen passes. With 4 as the last, the first patch of the
# slow-corner stage kept four markers at the mouths of W12 and R23 through
# sixteen passes; with 10 or 16, its first pass alone took over seven minutes.
proc patch_route_limit {} {
  return {-droute_end_iter 5}
}

# The closing pass of a patch that kept markers through all its passes runs
# to iteration 20: few nets are dirty by then, and it still ends on a count.
proc patch_route_closing_limit {} {
  return {-droute_end_iter 20}
}
