# Layout picture

read_db $::env(TSU_ODB)
gui::fit

# Hide the supply straps so that the cells show
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Save the whole die, 1,500 pixels across
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 1500 $::env(TSU_IMAGE)
puts "save_image: $::env(TSU_IMAGE)"
