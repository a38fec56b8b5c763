# Router commands of its own, which the layout stages call by these names.

# Reports and repairs aim at the sign-off's timing: its derates, port
# budgets and clock arrivals.
proc aim_at_signoff {} {
  set_signoff_aim -placed
}

# Moves the routing tracks onto the cells' pin grid.
proc align_routing_tracks {} {
  align_tracks
}

# Failing endpoints with the share of logic, wire and skew in each.
proc report_failing_endpoints {file} {
  report_failing_paths -format tsv -max_count 200 -file $file
}

# Repairs setup and hold on extracted wires and routes the changed nets.
proc repair_on_extraction {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}
