# ============================================================
# routed_repair.tcl  Timing repair on the extracted routes
# ============================================================

# Sourced by the detailed routing stage after the router. Each round
# repairs on extracted parasitics, routes the changes and extracts again,
# and a round that does not gain is undone.
repair_routed_timing \
    -setup_margin $route_setup_margin \
    -hold_margin  $routed_hold_margin \
    -extract_args [list -ext_model_file $rcx_rules] \
    -route_args   [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]
