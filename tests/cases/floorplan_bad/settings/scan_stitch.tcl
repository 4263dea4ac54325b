# Scan settings of a layout that breaks the plan

# Half the chains
set scan_chains 16
