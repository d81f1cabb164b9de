# Filler before detailed routing

# The decap cells carry M1 shapes, so the rows are filled before the router runs and it routes
# around them. The flow's own filler step afterwards finds no gaps left.
filler_placement $::env(FILL_CELLS)
check_placement
