s/\(color_q\\\[0\\\]\$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED\) ( 44820 24300 )/\1 ( 44820 33480 )/
