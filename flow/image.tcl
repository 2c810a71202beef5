# Arbon-EKD layout view for the picture

source flow/settings.tcl
read_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
