# written by scripts/eco_diff from build/redondo_ppe/final/final.v and build/redondo_ppe/eco_synth/redondo_ppe.v
disconnect u_ring_node.ring_out_valid$_SDFF_PP0_ D
disconnect u_ring_node._0787_ Y
disconnect u_ring_node._0788_ Y
remove u_ring_node._0788_
remove u_ring_node._0787_
remove u_ring_node._0786_
remove u_ring_node._0572_
net u_ring_node.eco_0403
connect u_ring_node.ring_out_valid$_SDFF_PP0_ D u_ring_node.eco_0403
add u_ring_node.eco_0856 OA211x2_ASAP7_75t_R
add u_ring_node.eco_0848 INVx1_ASAP7_75t_R
add u_ring_node.eco_1002 AO21x1_ASAP7_75t_R
add u_ring_node.eco_1000 OR2x2_ASAP7_75t_R
add u_ring_node.eco_0660 AND3x1_ASAP7_75t_R
add u_ring_node.eco_1001 AO21x1_ASAP7_75t_R
add u_ring_node.eco_0571 INVx1_ASAP7_75t_R
add u_ring_node.eco_0578 INVx1_ASAP7_75t_R
connect u_ring_node.eco_0856 A1 u_ring_node._0105_
connect u_ring_node.eco_0856 A2 u_ring_node._0106_
connect u_ring_node.eco_0856 B net6033
net u_ring_node.eco_0395
connect u_ring_node.eco_0856 C u_ring_node.eco_0395
connect u_ring_node.eco_0856 Y u_ring_node.eco_0403
connect u_ring_node.eco_0848 A _06060_
connect u_ring_node.eco_0848 Y u_ring_node.eco_0395
net u_ring_node.eco_0125
connect u_ring_node.eco_1002 A1 u_ring_node.eco_0125
connect u_ring_node.eco_1002 A2 u_ring_node._0360_
net u_ring_node.eco_0547
connect u_ring_node.eco_1002 B u_ring_node.eco_0547
connect u_ring_node.eco_1002 Y u_ring_node._0359_
net u_ring_node.eco_0207
connect u_ring_node.eco_1000 A u_ring_node.eco_0207
connect u_ring_node.eco_1000 B _06060_
connect u_ring_node.eco_1000 Y u_ring_node.eco_0547
connect u_ring_node.eco_0660 A u_ring_node._0106_
connect u_ring_node.eco_0660 B u_ring_node._0105_
connect u_ring_node.eco_0660 C net6033
connect u_ring_node.eco_0660 Y u_ring_node.eco_0207
net u_ring_node.eco_0118
connect u_ring_node.eco_1001 A1 u_ring_node.eco_0118
connect u_ring_node.eco_1001 A2 net6033
connect u_ring_node.eco_1001 B _06060_
connect u_ring_node.eco_1001 Y u_ring_node._0360_
connect u_ring_node.eco_0571 A u_ring_node._0105_
connect u_ring_node.eco_0571 Y u_ring_node.eco_0118
connect u_ring_node.eco_0578 A u_ring_node._0106_
connect u_ring_node.eco_0578 Y u_ring_node.eco_0125
