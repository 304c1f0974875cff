# hhe_pair port budgets at its own pins, written by scripts/engine_arrival.py
# (make pair-arrival); do not edit.
# Source: Fourth routing of hhe, sign-off timing.
# Each is the engine's budget moved by the engine's mean clock arrival,
# since the pair has no registers, and holds at every corner.

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [1.676, 3.275]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [-0.725, 0.874]

[[timing.port]]
name = ["s0_axi_*", "s1_axi_*"]
modes = ["func"]
input_ns = [0.564, 7.533]
output_ns = [-0.233, 6.736]

[[timing.port]]
name = ["rst_core_n"]
modes = ["func"]
input_ns = [1.676, 4.325]

[[timing.port]]
name = ["rst_fabric_n"]
modes = ["func"]
input_ns = [0.564, 3.833]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [1.676, 4.361]
output_ns = [-0.725, 1.960]

[[timing.port]]
name = ["ring_in_*"]
modes = ["shift"]
input_ns = [1.676, 20.725]

[[timing.port]]
name = ["ring_out_*"]
modes = ["shift"]
output_ns = [-0.725, 18.324]

[[timing.port]]
name = ["s0_axi_*", "s1_axi_*"]
modes = ["shift"]
input_ns = [0.564, 20.233]
output_ns = [-0.233, 19.436]

[[timing.port]]
name = ["rst_core_n"]
modes = ["shift"]
input_ns = [1.676, 20.725]

[[timing.port]]
name = ["rst_fabric_n"]
modes = ["shift"]
input_ns = [0.564, 20.233]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [1.676, 20.725]
output_ns = [-0.725, 18.324]
