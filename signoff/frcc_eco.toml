# release 1.2: the functional ECO on the database of release 1.1, judged against the same limits
include = ["signoff/frcc.limits.toml", "signoff/frcc.common.toml", "build/eco/frozen.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/frcc.v"
def = "build/eco/layout/9_final.def"
gds = "build/eco/layout/frcc.gds"

# the ECO's own targets, from the patch of run r17 (build/eco/layout/patch.json): 2,269 cells added
# and 694 removed by the new cones, with up to 1,131 more added by the setup, slew and antenna repairs
# on the extracted routes (the setup repair of a first pass alone buffered 701 nets); no cell of
# release 1.1 moves; the patch's 2,965 nets are routed again, and the router may move up to three
# times as many neighbours out of their way
[[goal]]
figure = "cells_added"
max = 3400

[[goal]]
figure = "cells_removed"
max = 750

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 12000
