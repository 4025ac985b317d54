# Routed timing repair of the ECO stage, sourced by flow/eco.tcl on the routed layout with its
# fillers taken out. laypnr's repair_routed_timing repairs setup, hold and the slew limits on
# extracted parasitics, routes the touched nets again and extracts them, and takes back a round
# that loses. The router then checks the whole layout against its rules into the report that
# the stage check reads.
repair_routed_timing -rounds 3 -more_rounds -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
