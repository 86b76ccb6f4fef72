# release 1.2: the functional ECO on the database of release 1.1, judged against the same limits
include = ["signoff/frcc.limits.toml", "signoff/frcc.common.toml", "build/eco/frozen.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/frcc.v"
def = "build/eco/layout/9_final.def"
gds = "build/eco/layout/frcc.gds"

# the ECO's own targets, from the netlist update of run r18 (the layout tool's log, ECO-0023): 575 cells
# come and 222 go, and 1,259 nets get other pins; the repairs on the extracted routes may add up to 625
# more cells (r17's repairs added 348 to its patch); no cell of release 1.1 moves; the router moved
# neighbours out of the way of r17's changed nets until 4.14 times as many nets were routed again, so
# 4.2 times the update's nets may be
[[goal]]
figure = "cells_added"
max = 1200

[[goal]]
figure = "cells_removed"
max = 240

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5300
