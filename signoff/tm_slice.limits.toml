# tm_slice: the traffic manager slice, top level over eight tm_bank partitions
kind = "block"
kit = "asap7"
cells = 34000                  # twice the specification's estimate of 17,000 cells for the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3 % static drop; tm_bank holds 1 %

[routing]
top_layer = "M7"               # the top routes on M1-M7
top_supply_layer = "M9"        # M8-M9 are power only

# Clocks

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25               # 800 MHz at SS 0.63 V 100 C
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 2.5                # AXI4-Lite, divided from clk and synchronous
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift
uncertainty_ns = [0.010, 0.040]

# Port budgets

[[timing.port]]
name = "in*"                   # cell streams from the ingress crossbar, across the chip
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "out*"                  # egress streams to the packet editor in the notch
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "s_axi_*"               # AXI4-Lite, 1,100 ps of its 2.5 ns each way
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]

[[timing.port]]
name = "*"                     # rst_n, axi_phase and scan ports from the chip's controllers
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "*"                     # every port while scan shifts
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput over a sustained workload of at least 10,000 cycles, counted per cycle at the ports.
# in_gbps and out_gbps are accepted and delivered cells times 512 bits at 800 MHz; collision_gbps
# is the egress slots lost because both ports' reads hit one bank, read from the collision counter.

[[goal]]
figure = "bench_in_gbps"
min = 818.4                    # two cells in per cycle is 819.2 Gb/s

[[goal]]
figure = "out_gbps_with_collisions"
value = "bench_out_gbps + bench_collision_gbps"
min = 818.4                    # two cells out per cycle, unless both reads hit one bank
