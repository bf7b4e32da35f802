# Hand-off constraints that source a file beside the hand-off folder

source ../outside.tcl
