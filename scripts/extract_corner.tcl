foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(EXTRACT_DB)

# As in the flow's reports, with the kit's one rule file. It has no corners, so every corner
# gets the same parasitics and only the session's libraries differ.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
