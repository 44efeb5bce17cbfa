# Fanout limit for repair at placement
# In R11a one decode net of the load buffer's entry (ld_entry[0], one BUFx24 for 127 loads over
# about 20 x 17 um) routed with 3.7 kohm from the driver to its farthest load on the extracted
# parasitics, 446 ps of slew and 149 ps of wire delay, which sign-off read as -95.3 ps of setup and
# 54 slews; the placement and global-route estimates (the kit's blended wire resistance) had not
# seen it. No other signal net of the routed top had more than 92 loads. repair_design splits nets
# above this limit into a tree by location, so no one driver takes a spread of that size. The limit
# is the flow's; the SDC sets none.
set_max_fanout 64 [current_design]
