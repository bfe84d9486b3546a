# Supply connection after placement

# Connect the repair buffers that placement added to the supplies
global_connect
