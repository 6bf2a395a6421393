# SCAN
# The complement of test_mode runs along the macro band to the group
# multiplexers and their select buffers. It is constant in both modes, so
# repair never sizes its driver, and an INVx2 left 402 ps of slew at SS on
# the first layout that placed the buffers far apart.
default SCAN_MODE_INVERTER INVx6_ASAP7_75t_L
