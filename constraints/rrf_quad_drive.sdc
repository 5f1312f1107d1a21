# Drivers of the quadrant partition inputs (left out of the abstract views)
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
