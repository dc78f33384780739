# Router steps of the metal-only ECO that use the router's own options

# Changed nets alone
# Antenna faults are cured by metal bridges only, since a metal-only change
# can add no diode, and the route is made without timing, so that no
# repeater is offered either.
proc route_changed_nets {bottom_layer top_layer drc_report} {
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -bridge_antennas -no_timing -output_drc $drc_report
}
