# Board drivers and loads

# Drive every input pad, clocks included, from a medium buffer
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Load each output pad with 5 pF, a short board trace and one receiver input. This lies above
# the output pads' Liberty limit of 2.1 pF but well inside their delay tables (15 pF).
set_load 5.0 [all_outputs]

# Fanout limit of the cell library, for the tree builder and repair too
set_max_fanout 8 [current_design]
