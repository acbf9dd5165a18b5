set build $::env(FLOW_DIR)
set design $::env(FLOW_DESIGN)
read_db $build/3_place.odb

# Every layer that holds a shape is blocked over the whole block, so the top
# routes over the lane only above M5.
write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
