# Supply connections

# Connect the supplies of every cell that placement and repair added after
# the power grid, because ORFS leaves them floating until the tree stage.
global_connect
