# hhe_north, for the layout alone

# The stack is built for its layout checks, and every port meets one engine
# pin straight across the margin, so only the clocks are given.
create_clock -name lower_clk_core -period 7.272 [get_ports lower_clk_core]
create_clock -name lower_clk_fabric -period 14.544 [get_ports lower_clk_fabric]
create_clock -name upper_clk_core -period 7.272 [get_ports upper_clk_core]
create_clock -name upper_clk_fabric -period 14.544 [get_ports upper_clk_fabric]
