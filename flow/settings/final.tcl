# Final stage settings

# Fill cells of every flavour, since each flavour's rows take fill of its own
set filler_cells {}
set physical_cells {TAPCELL_ASAP7_75t_R}
foreach vt $vt_flavours {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Cells with no logic, left out of the netlist
lappend physical_cells {*}$filler_cells
