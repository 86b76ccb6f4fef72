# the layout tool's own netlist update: it changes the loaded design until every register, block and
# output port gets its signal from the target netlist, keeps the cells that still serve, proves the nets
# that it keeps equal with its solver, and puts new cells near their nets, not yet legally; it removes the
# detailed wires of the nets that it changes
proc eco_update_netlist {target} {
  return [update_netlist $target]
}
