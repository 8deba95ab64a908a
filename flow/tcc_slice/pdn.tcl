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

# A second set of core M5 straps midway between the first, so that the M2
# rails meet a strap every 2.7 um of each supply instead of 5.4. The second
# routed slice dropped 0.532% (VDD) and 0.675% (VSS) against 0.5%, at
# 3 to 4.7 mV over x = 70 to 83 um, y = 0 to 30 um by the lane pins, and
# under 2.5 mV elsewhere. Rerunning that run's drop script with scaled
# layer resistance read 0.45% on VSS with M1, V1 and M2 halved, 0.63% with
# M5 halved and 0.61% with V2 to V4 halved: the rails between the straps
# carry most of it, and their drop falls with the square of that spacing.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0
