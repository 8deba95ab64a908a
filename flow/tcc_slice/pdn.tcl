# tcc_slice power grid
#
# The partition grid, with M5 straps at a fifth of the core pitch over the
# tag banks. In the first routed slice the drop peaked at a bank RAM (8.3 mV
# on VDD, 8.8 mV on VSS, against 3.5 mV), since one or two of the core's
# M5 straps cross each 8.36 um wide bank and carry its whole current into
# its M4 rails. With eight straps of each supply over a bank the current
# spreads over four to eight times the vias and strap length.

source $::env(PROJECT_DIR)/flow/scripts/pdn.tcl

add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M5 M6}
