# ============================================================================
# router_options.tcl : router options beyond OpenROAD's own commands
# ============================================================================

# Clock tree skew bound, in ps; laypnr's clock_tree_synthesis takes -max_skew,
# which OpenROAD's does not.
proc tree_skew_options {skew} {
  return [list -max_skew $skew]
}

# ECO repair: the router's setup repair goes by the worst end, and an ECO's
# worst end may lie on base logic that the repair holds (a scan output of
# the top). With close_reachable the repair goes on to the ends that it can
# reach, the new paths among them.
proc eco_repair_options {} {
  set_opt_config -close_reachable 1
}
