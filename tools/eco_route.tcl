# Detailed routing for a change in metal alone. laypnr cures antenna violations at the end of
# detailed_route with cells of its own (load gates named antload*), which a metal-only change may
# not add, so that cure is left out here and the change repairs antennas with its spare diodes.
proc eco_detailed_route {args} {
  detailed_route -skip_antennas {*}$args
}
