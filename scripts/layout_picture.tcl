# Layout picture for the README and the run records (openroad, QT_QPA_PLATFORM=offscreen)
# PICTURE_DB names the database and PICTURE_PNG the picture. Registers and logic are coloured by unit:
# DFT green, lanes yellow, ingress and egress cyan, sequencer and registers magenta, selector red.
read_db $::env(PICTURE_DB)
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Instances/*" visible false

  select -name "u_dft_*" -type Inst -highlight 0
  select -name "g_lane*" -type Inst -highlight 1
  select -name "u_ingress*" -type Inst -highlight 2
  select -name "u_egress*" -type Inst -highlight 2
  select -name "u_selector*" -type Inst -highlight 4
  select -name "u_sequencer*" -type Inst -highlight 3
  select -name "u_regs*" -type Inst -highlight 3
  select -name "u_cdc*" -type Inst -highlight 3
  save_image -resolution 0.3 $::env(PICTURE_PNG)
  exit
} false
