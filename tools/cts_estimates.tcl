source [file join [file dirname [info script]] .. flow clock_wires.tcl]

# Balanced on the estimates of set_wire_rc, the top's tree came out with its
# registers 69.5 ps apart once extracted, against 16 ps estimated (run T11),
# so the tree is built on estimates that follow the extraction rules.
set_extraction_rules_file -flow $::env(RCX_RULES)
