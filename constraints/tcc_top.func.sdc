# tcc_top functional mode

# Clocks
# aclk is clk divided by two outside the block, with every rising edge on a
# rising edge of clk, so the two are timed together and have no groups.
create_clock -name clk -period 888.8 [get_ports clk]
create_clock -name aclk -period 1777.6 [get_ports aclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Hold scan_en low so that every flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The event buffer and the tag banks have a typical view only, so they take
# 10% each way. The banks count only in flat timing with the slice netlists.
set macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# Loads
set_load 10 [all_outputs]

# Drivers
# Set TCC_VIEWS when you write the timing views: write_timing_model adds the
# clock port's driver to every arc, which hides hold.
if {![info exists ::env(TCC_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Port budgets, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_axi [at_mean_arrival aclk]

# Capture, south edge
set capture [get_ports {cap_dn_* cap_up_*}]
set_input_delay {*}$outside -max 400 $capture
set_input_delay {*}$outside -min 0 $capture

# Event stream, east edge
set_input_delay {*}$outside -max 445 [get_ports evt_ready]
set_input_delay {*}$outside -min 0 [get_ports evt_ready]
set_output_delay {*}$outside -max 445 [get_ports {evt_data* evt_valid}]
set_output_delay {*}$outside -min 0 [get_ports {evt_data* evt_valid}]

# Trigger vector, east edge
set_output_delay {*}$outside -max 310 [get_ports trig_vec*]
set_output_delay {*}$outside -min 0 [get_ports trig_vec*]

# AXI4-Lite, north edge, 55% of the aclk period
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$outside_axi -max 977.7 $axi_inputs
set_input_delay {*}$outside_axi -min 0 $axi_inputs
set_output_delay {*}$outside_axi -max 977.7 $axi_outputs
set_output_delay {*}$outside_axi -min 0 $axi_outputs

# Resets
# rst_n and aresetn are asynchronous and go straight to their synchronizers:
# rst_n to the data input of the first stage, aresetn to the asynchronous
# clears of both stages. Bound the wire to half a period of its clock rather
# than cut it, so that the synchronizer stays beside its pin. At the clears
# the bound stands in for recovery: the pin is released at any time, the
# first stage may go metastable, and the second, whose data input is the
# first stage, resolves it.
set_max_delay 444.4 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 888.8 -ignore_clock_latency -from [get_ports aresetn]
# Both resets are asynchronous, so no hold or removal relation exists at
# their pins.
set_false_path -hold -from [get_ports {rst_n aresetn}]

# The raw aresetn also gates the AXI valid and ready outputs after their
# registers, beside the synchronizer's output, so that they fall in the cycle
# in which the reset falls. The timer does not pass through a flop's clear,
# so this is the path of the fall. It gets one aclk period with the output
# budget inside it, the room that a registered output has.
set gated [get_ports {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid}]
set_max_delay 1777.6 -ignore_clock_latency -from [get_ports aresetn] -to $gated

# Scan, north edge
# Chains 0 to 14 shift on clk and chain 15 on aclk. They are read only in
# shift mode, and the false paths below hold in this mode alone.
set scan_in_clk [get_ports -filter "name != scan_in\[15\]" scan_in*]
set scan_out_clk [get_ports -filter "name != scan_out\[15\]" scan_out*]
set_input_delay {*}$outside -max 977.7 $scan_in_clk
set_input_delay {*}$outside -min 0 $scan_in_clk
set_output_delay {*}$outside -max 977.7 $scan_out_clk
set_output_delay {*}$outside -min 0 $scan_out_clk
set_input_delay {*}$outside_axi -max 977.7 [get_ports {scan_in[15]}]
set_input_delay {*}$outside_axi -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside_axi -max 977.7 [get_ports {scan_out[15]}]
set_output_delay {*}$outside_axi -min 0 [get_ports {scan_out[15]}]
# No flop selects its scan input while scan_en is low.
set_false_path -from [get_ports scan_in*]
# Nothing outside samples scan_out in functional operation.
set_false_path -to [get_ports scan_out*]
