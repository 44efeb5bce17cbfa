# Layouts of the hard macros
# The memories have no layout in the kit and stay black boxes in the GDS.
set macro_gds [list build/sauger_tile/7_finish.gds]
set black_boxes [list fakeregfile_64x64]
