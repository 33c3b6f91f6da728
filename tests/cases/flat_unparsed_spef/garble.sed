# ============================================================================
# garble.sed: partition SPEF with a broken line inside a net
# ============================================================================

# The first capacitance line of every net loses its value to a stray mark.
/^\*CAP$/{n;s/ [0-9.eE+-]+$/ ?/}
