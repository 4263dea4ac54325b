# Global placement settings

# Target density: the cells' share of the free core after the scan swap,
# plus this margin, which leaves the rest as white space between units
set density_margin 0.08
set place_seed 1
