# Final DEF with the keep-out's routing blockages

# The flow's own final DEF leaves out every routing obstruction, so sign-off
# gets one written from the final database, which keeps them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
write_def $::env(FINAL_DEF)
