# ECO report steps of the place and route tool

source [file join [file dirname [info script]] pnr_hooks.tcl]

# Time by the libraries' tables alone, without the allowances that aim at sign-off
# The database keeps the aim, so a session that reads it must end it here. With the aim the tool read a long patch
# net's driver at twice its table delay.
proc tool_hook_table_timing {} {
    set_signoff_aim -off
}
