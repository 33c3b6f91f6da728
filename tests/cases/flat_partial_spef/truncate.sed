# ============================================================================
# truncate.sed: partition SPEF without a hundred of its nets
# ============================================================================

# The first hundred nets lose their parasitics in all four instances. An
# extracted SPEF names them by index (*1 to *99) through its name map, a
# placement estimate by name (_00000_ to _00099_).
/^\*D_NET (\*[1-9][0-9]?|_000[0-9][0-9]_) /,/^\*END/d
