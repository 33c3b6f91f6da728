# ============================================================================
# truncate.sed: partition SPEF without a hundred of its nets
# ============================================================================

# The nets _00000_ to _00099_ lose their parasitics in all four instances.
/^\*D_NET _000[0-9][0-9]_ /,/^\*END/d
