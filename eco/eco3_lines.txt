# ECO 3 patch lines on ECO 2's routed netlist, taken by scripts/eco_patch --lines.
#
# The RTL ORs the lane's term L into the token's bank conflict c. In the routed netlist c drives
# N1 = AO22(A1 A2, c B2) and an OR3, and N1 meets M in the OR2x6 that heads the block start's
# buffer tree. c and N1 lie on the tightest path of the block start (into beat_blocked), while M,
# the OR3 and the second load of N1 have time to spare. So c stays as it is, and L enters on the
# other side: OR2x6 input B takes M | L B2, the OR3 takes M | L in place of M, and the other load
# of N1 takes N1 | L B2. Together they give the loads of c the function of c | L.

# START NETS
holds _018454_ u_core.u_scheduler.read_token_busy
holds _019470_ u_core.u_scheduler.left_flush_plan

# PLACES
# B2 has the least time of the nets that the patch takes, so its gate takes the spare nearest the
# OR2x6 rather than the mean place of its pins, which the lane's far flops would pull away.
near eco3_cell_h1 _051741_
near eco3_cell_h2 _052683_
near eco3_cell_h3 _076169_
near eco3_cell_h4 rebuffer2178

# BLOCK START OR, INPUT B
# Each OR with an AND term is one AO22 whose second pair of inputs both take the OR's other net.
cell eco3_cell_h1 AO22x1_ASAP7_75t_L
net eco3_net_h1
connect eco3_cell_h1 A1 {u_core.u_scheduler.read_wait}
connect eco3_cell_h1 A2 net2174
connect eco3_cell_h1 B1 _018512_
connect eco3_cell_h1 B2 _018512_
connect eco3_cell_h1 Y eco3_net_h1
connect _051741_ B eco3_net_h1

# OR3
cell eco3_cell_h2 AO22x1_ASAP7_75t_L
net eco3_net_h2
connect eco3_cell_h2 A1 {u_core.u_scheduler.read_wait}
connect eco3_cell_h2 A2 {u_core.u_scheduler.read_wait}
connect eco3_cell_h2 B1 _018512_
connect eco3_cell_h2 B2 _018512_
connect eco3_cell_h2 Y eco3_net_h2
connect _052683_ A eco3_net_h2

# SECOND LOAD OF N1
cell eco3_cell_h3 AO22x1_ASAP7_75t_L
net eco3_net_h3
connect eco3_cell_h3 A1 {u_core.u_scheduler.read_wait}
connect eco3_cell_h3 A2 net2174
connect eco3_cell_h3 B1 _018455_
connect eco3_cell_h3 B2 _018455_
connect eco3_cell_h3 Y eco3_net_h3
connect _076169_ B2 eco3_net_h3

# LEFTOVER FLUSH
# A leftover that ends a closing sector is written in every idle cycle with a block at the head, so
# the plan's flush _019470_ takes an OR with the idle head and the leftover's term.
cell eco3_cell_h4 AO22x1_ASAP7_75t_L
net eco3_net_h4
connect eco3_cell_h4 A1 {u_core.u_scheduler.read_left_first}
connect eco3_cell_h4 A2 {u_core.u_scheduler.idle_head}
connect eco3_cell_h4 B1 _019470_
connect eco3_cell_h4 B2 _019470_
connect eco3_cell_h4 Y eco3_net_h4
connect _072072_ A1 eco3_net_h4
connect _072076_ A1 eco3_net_h4
connect rebuffer2178 A eco3_net_h4
