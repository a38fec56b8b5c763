# Router commands of its own for the ECO stage, which calls them by these names.

# Opens a session of edits on a routed design.
proc open_edits {} {
  follow_edits
}

# Places the cells that the edits added, routes the nets that they changed,
# in detail, and times the result on extracted wires.
proc follow_edits_routed {rules} {
  return [follow_edits -detailed -extract_args [list -ext_model_file $rules]]
}
