# Slice layout picture

source $::env(PROJECT_ROOT)/flow/slice/open.tcl
read_db $build_dir/3_place.odb

# Write the placed DEF and draw it with KLayout
write_def $build_dir/3_place.def
exec $::env(PYTHON_EXE) $::env(PROJECT_ROOT)/flow/slice/image.py $build_dir/3_place.def $build_dir/3_place.png >@ stdout
