# Floorplan settings of a layout that breaks the plan

# A square core
set core_utilization 0.62
set aspect_ratio 1.0
set macro_halo 1.08

# North pins on the edge layers
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M4 M6}

# The project's pin table, which this layout's eight pins miss
set pin_table flow/settings/pins.tsv
