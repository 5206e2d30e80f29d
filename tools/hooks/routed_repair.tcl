# laypnr: repair on extracted parasitics, which sizes, routes again and keeps
# the round only if it gains. Uses the caller's rules and route_options.
repair_routed_timing -setup_margin 0.05 -hold_margin 0.05 \
  -extract_args [list -ext_model_file $rules] \
  -design_args {-slew_margin 15 -cap_margin 15} \
  -route_args $route_options
