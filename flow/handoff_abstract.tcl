read_db $::env(HANDOFF_DATABASE)

# the block routes signals on M1 to M7 and carries its grid up to M9, so
# every layer that it uses is closed over the whole block, pins aside
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
