cells added 8
cells removed 4
fillers removed 24
fillers put back 945
nets routed again 13
router violations 0
added u_ring_node.eco_0856     OA211x2_ASAP7_75t_R  at (4.428, 34.020) um
added u_ring_node.eco_0848     INVx1_ASAP7_75t_R    at (8.100, 35.100) um
added u_ring_node.eco_1002     AO21x1_ASAP7_75t_R   at (3.726, 36.720) um
added u_ring_node.eco_1000     OR2x2_ASAP7_75t_R    at (8.262, 35.100) um
added u_ring_node.eco_0660     AND3x1_ASAP7_75t_R   at (4.590, 35.910) um
added u_ring_node.eco_1001     AO21x1_ASAP7_75t_R   at (6.696, 34.020) um
added u_ring_node.eco_0571     INVx1_ASAP7_75t_R    at (4.050, 37.260) um
added u_ring_node.eco_0578     INVx1_ASAP7_75t_R    at (4.212, 37.260) um
removed u_ring_node._0788_
removed u_ring_node._0787_
removed u_ring_node._0786_
removed u_ring_node._0572_
filler removed FILLER_118_41
filler removed FILLER_118_43
filler removed FILLER_118_45
filler removed FILLER_118_47
filler removed FILLER_118_49
filler removed FILLER_118_83
filler removed FILLER_118_85
filler removed FILLER_118_87
filler removed FILLER_118_89
filler removed FILLER_122_110
filler removed FILLER_122_112
filler removed FILLER_122_114
filler removed FILLER_122_116
filler removed FILLER_122_118
filler removed FILLER_125_45
filler removed FILLER_125_47
filler removed FILLER_125_49
filler removed FILLER_128_29
filler removed FILLER_128_31
filler removed FILLER_128_33
filler removed FILLER_130_34
filler removed FILLER_130_36
filler removed FILLER_130_38
filler removed FILLER_130_40
net _06060_
net net6033
net u_ring_node._0105_
net u_ring_node._0106_
net u_ring_node._0176_
net u_ring_node._0359_
net u_ring_node._0360_
net u_ring_node.eco_0118
net u_ring_node.eco_0125
net u_ring_node.eco_0207
net u_ring_node.eco_0395
net u_ring_node.eco_0403
net u_ring_node.eco_0547
