# Global routes are priced by the extraction rules, as the tree was built
# on them. With the platform's layer values the top's clock wires far from
# the root read up to 55 ps late at FF, and hold repair padded the paths
# into them, which routing then left with 100 ps to spare.
set_extraction_rules_file -flow $::env(RCX_RULES)
if {[info exists ::env(ROUTE_CAPACITY_TCL)]} {
  source $::env(ROUTE_CAPACITY_TCL)
}
