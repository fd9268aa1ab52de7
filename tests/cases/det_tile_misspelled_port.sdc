# Bad input for the constraint check: the flow SDC plus a budget on a port
# name that matches nothing (tone_vaild for tone_valid).
source constraints/det_tile.sdc
set_input_delay -clock clk -max 456 [get_ports tone_vaild]
