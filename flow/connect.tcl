# Supply connections

# Connect the cells that placement added since the grid was built
connect_supplies
