# Top extraction of one checkpoint

source $::env(FLOW_ROOT)/flow/mtr_top/setup.tcl
set stage $::env(TOP_EXTRACT_STAGE)

# Extract in a session that saves nothing, since extraction drops the router's
# patches from the wires that it reads
read_db $build/$stage.odb
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/$stage.spef
if {![file exists $build/$stage.spef] || [file size $build/$stage.spef] == 0} {
  flow_fail "no parasitics written for $stage"
}
puts "Parasitics of $stage written to $build/$stage.spef"
