# Placement estimate of a routed database's signal wires, written as SPEF, for the wire
# correlation (specification, Measurement definitions, "Wire correlation")
# The estimate is the one that the flow's placement-stage repair sees: flow/settings.tcl's
# layer and wire values on Steiner trees of the database's pin locations.
set here [file dirname [info script]]/../flow
read_db $::env(ESTIMATE_DB)
source $here/setup.tcl
source $here/settings.tcl
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
puts "wire estimate: $::env(ESTIMATE_DB) to $::env(ESTIMATE_SPEF)"
