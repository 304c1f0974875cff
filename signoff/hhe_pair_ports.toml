# hhe_pair port budgets at its own pins, written by scripts/engine_arrival.py
# (make pair-arrival); do not edit.
# Source: Fourth routing of hhe, sign-off timing. Each is the engine's budget moved by the engine's mean
# clock arrival at the slow corner, since the pair has no registers.

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [1.676, 4.226]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [-1.676, 0.874]

[[timing.port]]
name = ["s0_axi_*", "s1_axi_*"]
modes = ["func"]
input_ns = [0.564, 7.864]
output_ns = [-0.564, 6.736]

[[timing.port]]
name = ["rst_core_n"]
modes = ["func"]
input_ns = [1.676, 5.276]

[[timing.port]]
name = ["rst_fabric_n"]
modes = ["func"]
input_ns = [0.564, 4.164]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [1.676, 5.312]
output_ns = [-1.676, 1.960]

[[timing.port]]
name = ["ring_in_*"]
modes = ["shift"]
input_ns = [1.676, 21.676]

[[timing.port]]
name = ["ring_out_*"]
modes = ["shift"]
output_ns = [-1.676, 18.324]

[[timing.port]]
name = ["s0_axi_*", "s1_axi_*"]
modes = ["shift"]
input_ns = [0.564, 20.564]
output_ns = [-0.564, 19.436]

[[timing.port]]
name = ["rst_core_n"]
modes = ["shift"]
input_ns = [1.676, 21.676]

[[timing.port]]
name = ["rst_fabric_n"]
modes = ["shift"]
input_ns = [0.564, 20.564]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [1.676, 21.676]
output_ns = [-1.676, 18.324]
