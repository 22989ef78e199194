# LAYOUT PICTURE
# Placement view coloured by module, without wires or supply straps. Needs openroad -gui.
set stage [expr {[info exists ::env(XC_STAGE)] ? $::env(XC_STAGE) : "3_6_place_repair_timing"}]
read_db $::env(RESULTS_DIR)/$stage.odb
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Module view" visible true
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 1000 $::env(XC_IMAGE)
