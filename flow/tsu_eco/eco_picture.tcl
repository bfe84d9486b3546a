# Picture of the ECO's new cells

read_db $::env(TSU_ODB)
gui::fit

# Hide the supply straps and the wires so that the cells show
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false

# Highlight the new cells and registers
select -type Inst -name "eco_*" -highlight 0
select -type Inst -name "u_cfg.egress_latency*" -highlight 1

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 1500 $::env(TSU_IMAGE)
puts "eco_picture: $::env(TSU_IMAGE)"
