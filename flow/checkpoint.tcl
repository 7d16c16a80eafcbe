read_db $::env(INPUT_DB)
source $::env(STAGE_SCRIPT)
write_db $::env(OUTPUT_DB)
