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
proc extract_routed {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
}
