# Top flow constraints after the clock tree

# The shared flow constraints: the functional mode with scan_en free.
source $::env(PROJECT_DIR)/flow/scripts/flow.sdc

# The functional constraints cut every path from scan_in and to scan_out,
# which hold only while scan_en is low. With scan_en free, the first flop
# of each chain takes its scan input, and the shift mode's hold check on
# that path (input delay 0 at the mean clock arrival, as here) needs delay
# that hold repair adds only if the path is timed. The fifth routed top
# missed it by 141.3 ps from scan_in[14] in the sign-off command's shift
# mode. Hold is therefore timed on these ports in the flow; their setup
# belongs to the 10 ns scan clock and stays cut here.
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
