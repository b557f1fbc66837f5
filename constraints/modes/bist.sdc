# BIST mode, shared by every release: the functional mode with the march running
source [file join [file dirname [info script]] func.sdc]

# bist times a running march, so busy_q is held at 1, which keeps the BIST clock gate open and the restart request raised
set_case_analysis 1 [get_pins u_core.u_bist.busy_q*/Q]
