source flow/common.tcl
read_db $build/final.odb

# Every layer that the block uses is closed over the whole outline, the keep-out included, so the
# top reaches the block only at its pins.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/stw.lef
