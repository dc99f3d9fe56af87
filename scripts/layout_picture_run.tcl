# ==============================================================================
# layout_picture_run.tcl  Opens a database and draws its picture headless
# ==============================================================================

read_db $::env(PICTURE_ODB)
gui::show "source [file dirname [info script]]/layout_picture.tcl" false
