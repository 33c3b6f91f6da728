# Nets at fault (DRT-1231, a pin without an access point) in the late
# change's route step on run fe-36's final database, one a line, as the
# route step's attempts 1 and 2 wrote them to 1_patch.faults (runs of
# commits 6db3455 and 7100c95). The first attempt reroutes them from new
# global routes; names are the patched database's own.
_01418_
net7018
