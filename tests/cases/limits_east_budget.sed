s/^output_ns = \[0.0, 0.470\]/output_ns = [0.0, 0.500]/
