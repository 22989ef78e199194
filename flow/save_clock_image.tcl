# CLOCK TREE PICTURE
# Clock wires and the placed cells, signal wires and supply straps hidden.
# Needs openroad -gui.
set stage [expr {[info exists ::env(XC_STAGE)] ? $::env(XC_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Misc/Module view" visible false
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 1000 $::env(XC_IMAGE)
