# Nets at fault (DRT-1231, a pin without an access point) in the late
# change's route step on run fe-36's final database, one a line, as the
# route step wrote them to 1_patch.faults: _01418_ and net7018 in
# attempts 1 and 2 of the runs of commits 6db3455 and 7100c95, net7140
# in attempt 1 of run eco-11 (commit 9f6c47f). The first attempt
# reroutes them from new global routes; names are the patched
# database's own.
_01418_
net7018
net7140
