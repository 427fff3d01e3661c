# Global routing: layer capacity as at the clock tree, and the repair margins of this stage

source [file join [file dirname [info script]] route.tcl]

# Horizontal capacity at the west edge
# In run 10 a few gcells at x = 5 um, y = 192 to 200 um (the ingress column beside the west pins) were one
# track over, and global routing cleared them by detours: the QN net of u_ingress.r1_sample_h[194], 41 um
# from its flop to its buffer, was routed over x = 1.7 to 73.5 um and y = 183.5 to 271.1 um, and read
# -260.8 ps of setup. M4 and M6, the horizontal layers above the pin layers, are derated less here.
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M6 0.1

# Repair margins
# The extracted wires of run 09 read worse than the global-route estimate in two ways that the fitted
# parasitics do not cover. Slew: 31 pins ended between 320 and 362 ps at SS, mostly inputs on 65 to 95 um
# nets of placement's BUFx2 buffers, which the repair had left under 288 ps (10 % margin). Hold: the worst
# endpoint went from +8.9 ps to -1.8 ps at FF. This stage repairs slew to 25 % below the limit. Hold stays at
# 10 ps above zero: with 14 ps, the incremental global route after the hold buffers of run 10 was still
# rerouting around pin-side hot spots on the west edge after 21 minutes, and was stopped.
set ::env(SLEW_MARGIN) 25
