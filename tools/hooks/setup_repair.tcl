# SETUP REPAIR OPTIONS
# Before detailed routing the router's setup repair resizes cells and swaps their threshold voltage
# on every path, those that already meet included. On the 1,200 MHz grade that sped up short paths
# and cost the hold repair after it some 300 buffers more than on the release, so the grade limits
# the repair to the cells of failing paths.
set setup_repair_options {-few_cells}
