# Bad case of the flat timing check: a hold budget of the beat inputs far
# above any arrival that the top gives, which the check at FF must refuse.
s/^set beat_data_min .*/set beat_data_min   500/
