# Bad case of the flat timing check: the beat inputs' setup budget written
# as a number with a fraction, a form that the check's reading of the SDC
# does not take, so that budget would be left out; the check must refuse
# the line rather than skip it.
s/-max \$beat_in( +)\[/-max 620.5\1[/
