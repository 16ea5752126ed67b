# HOLD REPAIR OPTIONS
# The router's hold repair also pads ends that already meet the margin, and may move cells to make
# room. On a routed database that takes hundreds of buffers beyond the ends that miss, so the ECO's
# repair is limited to the missed ends and keeps every start cell where it stands.
set hold_repair_options {-hold_missed_only -skip_cell_moves}
