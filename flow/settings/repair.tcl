# Placement repair settings

# Port buffers, the kit's base flavour
set port_buffer BUFx4_ASAP7_75t_R

# Inputs held by case analysis in the functional mode, which the port
# buffering passes over though they switch in test
set case_inputs {scan_en test_mode}
