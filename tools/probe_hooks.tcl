# Probe steps of the place and route tool
# Only the probes read this file, so the flow's stages keep their inputs.

source [file join [file dirname [info script]] indexer_backend_hooks.tcl]

# Time by the libraries' tables alone, without the allowances that aim at sign-off
# The database keeps the aim, so a session that reads it must end it here.
proc tool_hook_table_timing {} {
    set_signoff_aim -off
}
