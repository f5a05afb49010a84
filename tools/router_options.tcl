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

# Routed repair round: the router's own round of timing repair on extracted
# wires (repair_routed_timing), which routes each round and takes back a
# round that loses. It ends the top's route stage and the top ECO. Hold
# margin 0 mends only ends that miss (a caller adds its margin as hold
# uncertainty at the pins where it wants more); the repair changes no clock
# tree (-skip_last_gasp) and moves no pins or copies gates, as the ECO
# repair.
proc routed_repair {setup_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin 0 \
    -extract_args [list -ext_model_file $rules] \
    -repair_args {-skip_last_gasp -skip_pin_swap -skip_gate_cloning} \
    -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
}
