# Global route settings

# Share of tracks held back from global routing, by layer range
set layer_adjustments {}

set congestion_iterations 50

# A route with overflow is an error
set allow_overflow 0
