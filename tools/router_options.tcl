# ============================================================================
# router_options.tcl : router options beyond OpenROAD's own commands
# ============================================================================

# Clock tree skew bound, in ps; laypnr's clock_tree_synthesis takes -max_skew,
# which OpenROAD's does not.
proc tree_skew_options {skew} {
  return [list -max_skew $skew]
}
