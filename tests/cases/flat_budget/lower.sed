# Bad case of the flat timing check: a setup budget of the record outputs
# far below what the top uses (rec_data's use is within its budget on the
# final tops), which the check at SS must refuse.
s/^set record_out .*/set record_out      300/
