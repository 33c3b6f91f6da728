# Bad case of the flat timing check: a slew limit of 40 ps on the whole
# top, which many pins exceed at SS, so the check's slew rule must refuse.
$a\
set_max_transition 40 [current_design]
