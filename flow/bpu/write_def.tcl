read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

# beside the stage unless a file of its own is named
if {[info exists ::env(DEF_FILE)]} {
  write_def $::env(DEF_FILE)
} else {
  write_def $::env(RESULTS_DIR)/$::env(STAGE).def
}
