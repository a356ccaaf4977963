# Setup and hold repair of the routed top on extracted parasitics, by the layout tool's own
# routed repair, which resizes and buffers and then routes the changed nets again. The margin
# covers the difference between its extraction and sign-off's (0.2 ns on release 1.3).
repair_routed_timing -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
