# ECO
# The fix must leave the low-power build's Margins at both corners once the changed nets are routed.
METAL_SETUP_MARGIN = 30
METAL_HOLD_MARGIN = 8
