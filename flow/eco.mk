# Closure ECO
# The ECO places fill after its routing, and the flow keeps FILL_CELLS for the route stage only.
export ECO_FILL_CELLS = $(FILL_CELLS)
