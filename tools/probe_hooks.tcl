# Probe steps of the place and route tool
# Only the probes read this file, so the flow's stages keep their inputs.

source [file join [file dirname [info script]] indexer_backend_hooks.tcl]
source [file join [file dirname [info script]] eco_report_hooks.tcl]
