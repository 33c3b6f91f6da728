# ============================================================================
# edit.sed: partition chain report with an unreadable length
# ============================================================================

# The length of chain 2 is written with a thousands separator.
s/^(\S+\s+2\s+)([0-9])([0-9]{3})\s*$/\1\2,\3/
