# ------------------------------------------------------------------------------
# route_hooks.tcl : the router's own commands for ECO stages
# ------------------------------------------------------------------------------
# Sourced by an ECO stage from ROUTE_HOOKS, which tools.mk sets.

# Routing layers of some nets only. OpenROAD's set_routing_layers sets them
# for every net, and the incremental global route ignores it for the nets it
# routes again.
proc eco_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
