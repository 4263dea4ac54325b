# Hand-off settings

# Timing models at the sign-off corners, SS for setup and FF for hold, as
# the kit's Liberty headers give them
set model_conditions {slow "0.63 V, 100 C" fast "0.77 V, 0 C"}

# The kit has one set of extraction rules, which sign-off reads at every
# corner, so one SPEF serves SS, TT and FF
set extraction_rules $platform_dir/rcx_patterns.rules

# Obstruct every layer that the block uses over its whole outline
set abstract_options {-bloat_occupied_layers}

# Caveat in each Liberty header and the manifest
set model_caveat "Estimate: the SRAM macros have a typical view only, which every corner reads with a 10% derate."

# Manifest rows: file, view, corners, mode. The SPEF serves every corner,
# and each mode's constraints carry reference pins chosen at SS and FF.
set manifest_rows {
  DESIGN.odb       database   -         -
  DESIGN.def       def        -         -
  DESIGN.gds       gds        -         -
  DESIGN.lef       lef        -         -
  DESIGN.v         netlist    -         -
  DESIGN_pg.v      netlist_pg -         -
  DESIGN.spef      spef       SS,TT,FF  -
  DESIGN_ss.lib    liberty    SS        func
  DESIGN_ff.lib    liberty    FF        func
  DESIGN_func.sdc  sdc        SS,FF     func
  DESIGN_shift.sdc sdc        SS,FF     shift
  DESIGN_capture.sdc sdc      SS,FF     capture
}

# Notes at the end of the manifest
set manifest_notes {Notes

DESIGN.odb is the router's own database of the final stage, and DESIGN.def
the same layout as DEF, which OpenROAD reads. DESIGN.gds is the merged GDS
of the flow's GDS step. Its SRAM cells are empty, because the kit ships no
layout for the macros.

DESIGN.lef is the abstract: the outline, each signal pin on its edge and
layer as placed, VDD and VSS on the M9 mesh, and obstructions over the
whole outline on every layer that the block uses.

DESIGN.v is the scan-inserted netlist of the final stage without fill and
tap cells, which the equivalence check reads. DESIGN_pg.v is the same
netlist with VDD and VSS ports and every cell's supply pins.

DESIGN.spef holds the final layout's parasitics, extracted by the router
with the kit's one set of rules, which sign-off reads at SS, TT and FF.
Sign-off extracts the layout again in OpenROAD with the same rules, so its
wire loads differ somewhat from these.

DESIGN_ss.lib (SS, 0.63 V, 100 C, for setup) and DESIGN_ff.lib (FF,
0.77 V, 0 C, for hold) are timing models of the functional mode, each
written in a session with its corner alone, from the SPEF and the
functional constraints without set_driving_cell. They are estimates,
because the SRAM macros have a typical view only, which every corner reads
with a 10% derate. The models leave out path exceptions with -through or
-to, so they can be tighter than the block.

DESIGN_func.sdc, DESIGN_shift.sdc and DESIGN_capture.sdc are the sign-off
constraints of each mode as the timer holds them after the clock tree,
with clocks propagated and each port budget referred to a register near
the mean clock arrival at SS and FF. Times are in ps and capacitances in
fF, as in the kit's Liberty. The reason for each exception stands in the
constraint files of the project.
}
