# Extracted parasitics of a routed level at one corner

read_db $::env(SPEF_DB)

# The kit's extraction rules hold one model, so every corner extracts with
# model 0 and the files differ only in their corner name.
define_process_corner -ext_model_index 0 $::env(SPEF_CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
