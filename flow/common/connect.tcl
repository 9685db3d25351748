# Supply connections

# Connect the supply pins of the cells that this step added
global_connect
