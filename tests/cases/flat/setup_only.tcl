# Flat setup alone, for the parasitics cases

set flat_verdict "FLAT SETUP"
source $::env(FLOW_ROOT)/scripts/flat_setup.tcl

if {[llength $flat_failures]} {
  puts "$flat_verdict FAIL: $flat_corner, [llength $flat_failures] failures, first: [lindex $flat_failures 0]"
  exit 1
}
puts "$flat_verdict PASS: $flat_corner, $spef_count SPEF files[expr {$spef_merged ? { (merged)} : {}}]"
