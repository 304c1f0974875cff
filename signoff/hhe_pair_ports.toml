# hhe_pair port budgets at its own pins, written by scripts/engine_arrival.py
# (make pair-arrival); do not edit.
# Source: Second whole sign-off of hhe. Each is the engine's budget moved by the engine's mean
# clock arrival at the slow corner, since the pair has no registers.

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [1.835, 4.385]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [-1.835, 0.715]

[[timing.port]]
name = ["s0_axi_*", "s1_axi_*"]
modes = ["func"]
input_ns = [0.719, 8.019]
output_ns = [-0.719, 6.581]

[[timing.port]]
name = ["rst_core_n"]
modes = ["func"]
input_ns = [1.835, 5.435]

[[timing.port]]
name = ["rst_fabric_n"]
modes = ["func"]
input_ns = [0.719, 4.319]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [1.835, 5.471]
output_ns = [-1.835, 1.801]

[[timing.port]]
name = ["ring_in_*"]
modes = ["shift"]
input_ns = [1.835, 21.835]

[[timing.port]]
name = ["ring_out_*"]
modes = ["shift"]
output_ns = [-1.835, 18.165]

[[timing.port]]
name = ["s0_axi_*", "s1_axi_*"]
modes = ["shift"]
input_ns = [0.719, 20.719]
output_ns = [-0.719, 19.281]

[[timing.port]]
name = ["rst_core_n"]
modes = ["shift"]
input_ns = [1.835, 21.835]

[[timing.port]]
name = ["rst_fabric_n"]
modes = ["shift"]
input_ns = [0.719, 20.719]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [1.835, 21.835]
output_ns = [-1.835, 18.165]
