# REVISION 2 AS A METAL-ONLY ECO ON RELEASE 1.4
# Each line moves one pin from the net it is on to another:
#   move INSTANCE/PIN FROM TO
# where FROM and TO are net:NAME, pin:INSTANCE/PIN (the net on that pin, made if the pin has
# none) or open. Names are those of release 1.4's final database.
#
# Spare gates used: 0. Revision ties that gain a load: 2 (spare_rev_lo4, spare_rev_hi5), and
# that lose theirs: 2 (spare_rev_hi4, spare_rev_lo5).

# CMD_REJECTED SET TERM
# Release 1.4's first rejected term is eco1_cell_30, an OR3 whose output is its complement:
#   A = eco1_net_36 = ~write
#   B = eco1_net_15 = ~select_ctrl
#   C = eco1_net_12 = MAJ(~command) = at most one of command[2:0] set
# Revision 2 needs ~write | ~select_ctrl | command_single on C's place. eco1_net_9, the AND4 of
# write, select_ctrl and the two halves of command_single (release 1.2's write_ctrl), gives it:
#   ~write | ~select_ctrl | (write & select_ctrl & command_single)
#     = ~write | ~select_ctrl | command_single
# so one wire does what a spare AND2 of eco1_net_12 and eco1_net_13 (~command_zero) would do.
# eco1_cell_4, its driver, is 1.9 um from eco1_cell_30 and the nearest free AND2
# (spare.c08.u_and) 2.5 um, so the wire changes two nets where the gate would change four, and
# keeps that AND2 for a later revision. The path it adds to u_regs.sticky[5] keeps over 100 ps
# of setup slack at SS.
move eco1_cell_30/C net:eco1_net_12 net:eco1_net_9

# REVISION
# CONFIG bits 7:4 go from 1 to 2. Each bit whose value changes moves its gate's input to the
# other tie of the same bit, and the tie it leaves is taken off its net, so that it stands on no
# net like the unread tie of every other bit.
move spare_rev_gate4/A pin:spare_rev_hi4/H pin:spare_rev_lo4/L
move spare_rev_hi4/H net:spare_net_34 open
move spare_rev_gate5/A pin:spare_rev_lo5/L pin:spare_rev_hi5/H
move spare_rev_lo5/L net:spare_net_110 open
