# Fulnek-TXCAL, 80 GBd speed grade: the specification's limits for the block
# level with a 1.25 GHz word clock. The block, its function, its outline and
# its other targets are those of the 72 GBd grade. Port delays are kept in
# picoseconds, since they come from the neighbours' clock-to-output and wires,
# which do not shrink with the word clock.
kind = "block"
kit = "asap7"
cells = 100000                          # a ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                         # static drop per rail

[routing]
top_layer = "M7"                        # signals on M1 to M7
top_supply_layer = "M9"                 # M8 and M9 carry power alone

[power]
corner = "SS"                           # IR drop at the targets' condition: SS, 0.63 V, 100 C

[power.macro_mw]
fakeregfile_128x64 = 3.34               # IR analysis: 3 mW per 128x64 bank at 1.125 GHz, scaled to 1.25 GHz
fakeregfile_64x64 = 1.67                # and 1.5 mW per 64x64 store, scaled the same way

# CLOCKS
# Every clock: setup uncertainty 27 ps, hold 8 ps.
[[timing.clock]]
name = ["clk_word"]
modes = ["func"]
period_ns = 0.8                         # 1.25 GHz, 64 symbols a word at 80 GBd
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_acc"]
modes = ["func"]
period_ns = 1.6                         # clk_word / 2
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_sol"]
modes = ["func"]
period_ns = 3.2                         # clk_word / 4
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# PORTS
[[timing.port]]
name = ["tap_data"]
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["smp_data", "smp_tag", "smp_strobe"]
modes = ["func"]
input_ns = [0.0, 0.490]

[[timing.port]]
name = ["ofs_code"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["trim_delay", "trim_gain", "trim_update"]
modes = ["func"]
output_ns = [0.0, 1.25]
against = "pin"                         # against the forwarded trim_clk at its pin

[[timing.port]]
name = ["ring_in_data", "ring_in_frame"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_out_data", "ring_out_frame"]
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 10.0                          # the next lane's ring input

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT
# From the sustained workload's FIGURE lines.
[[goal]]
figure = "bench_samples_dropped"        # strobes in a pass whose sample was not accumulated
max = 0

[[goal]]
figure = "bench_samples_accumulated"    # the workload is long enough to show it
min = 4096

[[goal]]
figure = "normal_build_lane_cycles"     # about 2,816 clk_sol cycles over the lane count
value = "bench_normal_build_cycles * bench_cmac_lanes"
max = 3000

# OUTLINE
# The 72 GBd grade's outline, so that either grade fits the same place
# beside the DAC: a 126.576 x 164.160 um die.
[[goal]]
figure = "die_area_um2"
max = 20779
