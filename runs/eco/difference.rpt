endpoints compared 17465
endpoints changed 3
  u_ring_node.ring_out_valid/D
  u_ring_node.word_position[0]/D
  u_ring_node.word_position[1]/D
cells to add 8
cells to remove 4
pins to reconnect 3
nets to add 6
patched netlist matches the new one at 17465 endpoints (6144 random vectors in all)
