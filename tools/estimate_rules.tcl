# ----------------------------------------------------------------------------
# estimate_rules.tcl : wire estimates that follow the extraction rules
# ----------------------------------------------------------------------------

# After this the layout tool's placement and global-route estimates foretell
# what extraction gives. With -flow the rules stay in force when the platform
# scripts set wire values again.
set_extraction_rules_file -flow $::env(EXTRACTION_RULES)
