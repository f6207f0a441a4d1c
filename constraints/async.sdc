# Each reset passes a two-stage synchronizer in its own domain, which asserts
# and releases it on a clock edge, so only the path into that synchronizer is
# bounded.
set_input_delay 0.0 -clock clk [get_ports core_rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency 7.5 -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# The load switch reports its state without a clock. The sequencer synchronizes
# it in ring_clk before use.
set_input_delay 0.0 -clock ring_clk [get_ports pwr_good]
set_max_delay -ignore_clock_latency 7.5 -from [get_ports pwr_good]
set_false_path -hold -from [get_ports pwr_good]

# clk and ring_clk come from unrelated sources. Every crossing is a synchronizer
# or data held stable under a synchronized request, which waits at least two
# cycles of the receiving clock, so one core period bounds each path.
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
