# Routing procedures

# Route in detail on the layers that set_routing_layers gives
proc route_details {report} {
  detailed_route \
    -output_drc $report \
    -drc_report_iter_step 10 \
    -droute_end_iter 64 \
    -verbose 1
}

# Extract the routed wires, with the kit's single set of rules at both corners
# extract_parasitics fills the database only, so the wires reach timing through
# the SPEF that is written and read back at each corner.
proc extract_routed {spef {corners {slow fast}}} {
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  file mkdir [file dirname $spef]
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
