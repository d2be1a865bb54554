# ECO
# Appended to the tile's own settings for the ECO stage.
ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
ECO_HOLD_BUFFERS_MAX = 3
ECO_HOLD_ESTIMATE_ROOM = 5
ECO_LEAF_RADIUS = 15
