# Wire estimates from the extraction rules

# The project's wire values stay as the base, and laypnr's estimates then follow the extraction rules,
# also where a platform script sets wire values again.
source $::env(PROJECT_DIR)/flow/parasitics.tcl
set_extraction_rules_file -flow $::env(RCX_RULES)
