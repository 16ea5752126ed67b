# ECO 4 patch lines on ECO 3's routed netlist, taken by scripts/eco_patch --lines.
#
# The CORE_RESET flop takes D = NAND(A, AO331(lite_rst, ~lite_rst_delayed, ~lite_rst_delayed; clear
# terms of the STATUS write; ~Q)), where A is the inverted core reset pipeline. The new bit is set at
# every lite_clk edge that samples rst_n low and cleared at the first edge that samples lite_rst_n
# low, and lite_rst_delayed now holds the lite pin's last sample. The inverted lite_rst_n pin exists
# behind the hold buffers that feed the lite reset pipeline's first flop, so the clear is two pin
# moves. The buffered rst_n pin alone missed hold into the flop by 28 ps at FF at global route, so A
# takes an inverter on the inverted rst_n pin after two of the core reset pipeline's hold buffers.

# PLACES
near eco4_cell_set _077496_

# CORE RESET SET
cell eco4_cell_set INVx1_ASAP7_75t_L
net eco4_net_set
connect eco4_cell_set A net5994
connect eco4_cell_set Y eco4_net_set
connect _077496_ A eco4_net_set

# LITE RESET FIRST EDGE
connect _077495_ A1 net9873
connect u_ctrl_lite.lite_rst_delayed$_DFF_P_ D net9873
