# Estimates that foretell extraction, sourced by the flow's scripts after they set the wire
# resistance and capacitance: laypnr's set_extraction_rules_file reads the kit's extraction
# rules, and the estimates on placement and global routes then follow them (-flow keeps them
# when the platform's scripts set wire values again).
set_extraction_rules_file -flow $::env(RCX_RULES)
