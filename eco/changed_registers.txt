# Release 1.1 registers whose next state release 1.2 changes
# The read data that the register port captures: ID bits 0 and 1, STATUS bits 3 and 4
u_cdc.read_hold[0]$_SDFFCE_PN0P_
u_cdc.read_hold[1]$_SDFFCE_PN0P_
u_cdc.read_hold[3]$_SDFFCE_PN0P_
u_cdc.read_hold[4]$_SDFFCE_PN0P_
