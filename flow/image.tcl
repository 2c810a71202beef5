# Arbon-EKD layout picture

source flow/settings.tcl
read_db $build_dir/4_place.odb

# Show cells, SRAMs and pins, and leave the supply mesh out so the placement shows
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/M7" visible false
gui::set_display_controls "Layers/V*" visible false
save_image -width 800 $build_dir/4_place.png
