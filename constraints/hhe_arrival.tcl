# Mean clock arrival at the engine's registers in ns, written by
# scripts/engine_arrival.py (make pair-arrival); do not edit.
# Source: Fourth routing of hhe, sign-off timing, layout sha256 4ffe67552ca816ba.

set ::hhe_arrival {
    clk_core   {slow 1.676 typ 1.074 fast 0.725}
    clk_fabric {slow 0.564 typ 0.354 fast 0.233}
}
