# Mean clock arrival at the engine's registers in ns, written by
# scripts/engine_arrival.py (make pair-arrival); do not edit.
# Source: Second whole sign-off of hhe, layout sha256 c27fd16469ae28b1.

set ::hhe_arrival {
    clk_core   {slow 1.835 typ 1.174 fast 0.796}
    clk_fabric {slow 0.719 typ 0.457 fast 0.307}
}
