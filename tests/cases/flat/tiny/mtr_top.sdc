# Tiny top constraints for the SPEF merge cases
create_clock -name clk -period 941 [get_ports clk]
create_clock -name axi_clk -period 1882 [get_ports axi_clk]
set_clock_groups -asynchronous -group clk -group axi_clk
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_input_delay 100 -clock clk [get_ports din]
set_output_delay 100 -clock clk [get_ports dout]
