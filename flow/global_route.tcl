# Global routing: layer capacity as at the clock tree, and the repair margins of this stage

source [file join [file dirname [info script]] route.tcl]

# Repair margins
# The extracted wires of run 09 read worse than the global-route estimate in two ways that the fitted
# parasitics do not cover. Slew: 31 pins ended between 320 and 362 ps at SS, mostly inputs on 65 to 95 um
# nets of placement's BUFx2 buffers, which the repair had left under 288 ps (10 % margin). Hold: the worst
# endpoint went from +8.9 ps to -1.8 ps at FF. This stage repairs slew to 25 % below the limit. Hold stays at
# 10 ps above zero: with 14 ps, the incremental global route after the hold buffers of run 10 was still
# rerouting around pin-side hot spots on the west edge after 21 minutes, and was stopped.
set ::env(SLEW_MARGIN) 25
