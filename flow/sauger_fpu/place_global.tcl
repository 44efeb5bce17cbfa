# Fanout limit for repair at placement
# In R11a one decode net of the load buffer's entry (ld_entry[0], one BUFx24 for 127 loads over
# about 20 x 17 um) routed with 3.7 kohm from the driver to its farthest load on the extracted
# parasitics, 446 ps of slew and 149 ps of wire delay, which sign-off read as -95.3 ps of setup and
# 54 slews; the placement and global-route estimates (the kit's blended wire resistance) had not
# seen it. No other signal net of the routed top had more than 92 loads. repair_design splits nets
# above this limit into a tree by location, so no one driver takes a spread of that size. The limit
# is the flow's; the SDC sets none.
# R13, with a limit of 64, still lost up to 86 ps of routed wire on issue-port select nets of 33 to
# 63 loads. Trial R13c with 32, read on the route stage's extraction: 1,052 endpoints missing
# against 1,254, worst -69.5 against -74.1 ps, most issue-port groups 20 to 40 ps better and one
# (iss_add1_src_b) 32 ps worse (runs/r13_release.rst).
set_max_fanout 32 [current_design]
