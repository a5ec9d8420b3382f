# Puts the first stage of the fabric reset synchronizer back on the
# rst_fabric_n port net, as the spare base leaves it.
s/ ( u_fabric_reset\.u_sync\.stage1_q\$_DFF_PN0_ RESET_B )//
/^ *- rst_fabric_n ( PIN rst_fabric_n )/s/( PIN rst_fabric_n )/& ( u_fabric_reset.u_sync.stage1_q$_DFF_PN0_ RESET_B )/
