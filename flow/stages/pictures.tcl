read_db $::env(BLOCK_DIR)/$::env(PICTURE_STAGE).odb
write_def $::env(BLOCK_DIR)/$::env(PICTURE_STAGE).def
