# Wire parasitics for estimates

# layer and cut values of the platform
# Global routing estimates with these, and they matched the routed block of
# run D9 to 0.03 ns of WNS.
source $::env(PLATFORM_DIR)/setRC.tcl

# per-length values for placement estimates
# The platform's met1 and met3 values put run D9 at -0.804 ns after the tree
# against -1.954 ns routed and extracted. These are the slopes of a straight
# line through each net's extracted resistance and wire capacitance
# (8_route, ss_100C_1v60) against the Steiner length that placement gave it
# on 6_cts: the 366 nets of the 20 worst setup paths for signals, the 2918
# clock nets over 1 um for the tree. Units are kohm/um and pF/um.
set_wire_rc -signal -resistance 1.31e-3 -capacitance 2.14e-4
set_wire_rc -clock -resistance 0.703e-3 -capacitance 1.818e-4
