# Release 1.1 registers whose next state release 1.2 changes, and those that it replaces
# The read data that the register port captures: ID bits 0 and 1, STATUS bits 3 and 4
u_cdc.read_hold[0]$_SDFFCE_PN0P_
u_cdc.read_hold[1]$_SDFFCE_PN0P_
u_cdc.read_hold[3]$_SDFFCE_PN0P_
u_cdc.read_hold[4]$_SDFFCE_PN0P_
# The reset synchronizers, which take the pin on their first flop's D instead of an asynchronous clear
u_reset_sync.first_flop$_DFF_PN0_ u_reset_sync.first_flop$_DFF_P_
u_reset_sync.reset_out_n$_DFF_PN0_ u_reset_sync.reset_out_n$_DFF_P_
u_cdc.u_cfg_reset_sync.first_flop$_DFF_PN0_ u_cdc.u_cfg_reset_sync.first_flop$_DFF_P_
u_cdc.u_cfg_reset_sync.reset_out_n$_DFF_PN0_ u_cdc.u_cfg_reset_sync.reset_out_n$_DFF_P_
u_cdc.u_port_reset_sync.first_flop$_DFF_PN0_ u_cdc.u_port_reset_sync.first_flop$_DFF_P_
u_cdc.u_port_reset_sync.reset_out_n$_DFF_PN0_ u_cdc.u_port_reset_sync.reset_out_n$_DFF_P_
