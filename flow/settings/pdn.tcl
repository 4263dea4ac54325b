# Power grid settings

set power_net VDD
set ground_net VSS

# Rails on M1 and M2 along the rows, at the cells' own supply width
set rail_width 0.018

# M5 and M6 straps at the kit's widths and pitch. M6 is the only layer
# that crosses an SRAM stack from west to east, so its straps stay at the
# kit's 5.4 um and leave about nine tenths of its tracks to signals.
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# M8 and M9 mesh. No signal runs above M7, so the mesh takes wide straps,
# each net's every 10.8 um, because M9 is thin.
set m8_strap {width 1.6 spacing 3.8 pitch 10.8 offset 1.0}
set m9_strap {width 1.6 spacing 3.8 pitch 10.8 offset 1.0}

# M6 and M8 both run east-west, so narrow M7 straps under the M9 straps
# carry the vias between them
set m7_width 0.544

# Cut pitches between the upper layers. The default arrays put V6 cuts
# 34 nm apart, where the rules ask for 45, and V8 arrays break the wire
# rules of the GDS.
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Macro grids: M5 straps over each SRAM join its M4 supply pins
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 0.3}
set macro_grid_halo 0.54
