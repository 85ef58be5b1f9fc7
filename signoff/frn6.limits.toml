# Force reduction node, six-lane derivative frn6: limits from the specification
# (the second stepping's function with six force lanes, on its own outline)

kind = "block"
kit = "ihp-sg13g2"

# six lanes: about 40,000 standard cells at first synthesis (39,653 logic cells in the
# base's count at six lanes); a ceiling of twice that
cells = 80000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# crossings between clk and apb_pclk, and the reset inputs: one core period
max_delay_ns = 8.695

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# port budgets in functional mode, by interface
[[timing.port]]
name = ["tgt_*", "lane_*", "retry_*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

# child links and uplink drive a long route to the die edge
[[timing.port]]
name = ["child*", "up_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
load_ff = 40.0

[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["test_*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

# scan shift at 25 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# throughput from the sustained workload: every lane takes one interaction a cycle
[[goal]]
figure = "lane_rate"
value = "bench_interactions / (bench_cycles * bench_lanes)"
min = 1.0

# six lanes, as planned: six interactions a cycle, 690 million a second
[[goal]]
figure = "bench_lanes"
min = 6
max = 6

[[goal]]
figure = "interaction_rate_mps"
value = "bench_interactions * 1000 / (bench_cycles * period_ns)"
min = 690

[[goal]]
figure = "reduction_cycles_per_particle"
value = "bench_reduce_cycles / bench_reduce_particles"
max = 8.0

# last flit of the latest child to the sum on the uplink, worst over the runs that print it
[[goal]]
figure = "bench_max_merge_latency"
max = 11

# outline fixed at this level's RTL freeze: die 1571.04 x 2188.62 um (core 1530.72 x 2143.26 um,
# aspect 1.40, 46% starting utilization); the band allows rounding, not a site or a row more or less
[[goal]]
figure = "die_area_um2"
min = 3437900
max = 3438900
