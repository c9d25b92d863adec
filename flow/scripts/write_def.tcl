read_db $::env(RESULTS_DIR)/$::env(DEF_SOURCE)
write_def $::env(RESULTS_DIR)/[file rootname $::env(DEF_SOURCE)].def
