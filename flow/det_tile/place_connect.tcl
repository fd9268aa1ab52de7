# SUPPLY CONNECTIONS OF NEW CELLS
# Port buffers, repair buffers and resized cells come after the power grid,
# so their supply pins are joined to VDD and VSS here.
global_connect
