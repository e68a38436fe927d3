source $::env(SCRIPTS_DIR)/load.tcl

source flow/handoff_liberty.tcl
read_handoff_liberty

read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# the mode's constraints set each port delay from the register nearest the
# mean clock arrival of this layout. the timer writes them back with that
# register's clock pin as the reference, so the delivered file needs no
# helper and does not choose again in another session.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC)
