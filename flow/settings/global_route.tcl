# Global route settings

# Share of tracks held back from global routing, by layer range
set layer_adjustments {}

set congestion_iterations 50

# A route with overflow is an error
set allow_overflow 0

# Width of the M5 and V4 keep-out in front of a macro's M4 pins that no M5
# track crosses, about ten M5 pitches
set pin_keepout_width 0.48
