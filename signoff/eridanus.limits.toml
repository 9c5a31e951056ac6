# Eridanus-UCI, flat ASAP7 block: the specification's limits

kind = "block"
kit = "asap7"
cells = 172000                 # ceiling: twice the planned 86,000 placed cells

[limits]
ir_drop_pct = 3.0              # static drop on each rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # supply mesh on M8 and M9

[power]
corner = "SS"                  # static drop at SS, 0.63 V, 100 C, as the targets are given

[power.macro_mw]
fakeram_256x64 = 3.0
fakeram7_128x64 = 1.5

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.6782             # 1474.56 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# PORTS, FUNCTIONAL MODE

[[timing.port]]
name = ["s_re_*"]
modes = ["func"]
input_ns = [0.0, 0.270]        # adjacent front end
output_ns = [0.0, 0.270]

[[timing.port]]
name = ["s_llr_*"]
modes = ["func"]
input_ns = [0.0, 0.340]        # distant demodulator
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["m_fwd_*"]
modes = ["func"]
output_ns = [0.0, 0.340]       # distant demodulator

[[timing.port]]
name = ["m_rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.3391]       # test ports held to half the functional period where the SDC times them
output_ns = [0.0, 0.3391]
optional = true

# PORTS, BOTH MODES AND SCAN SHIFT

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]          # tester at 100 MHz, half the shift period each side
output_ns = [0.0, 5.0]

# DRIVE AND LOAD, EVERY PORT

[[timing.port]]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT

[[goal]]
figure = "bench_re_pair_cycles"   # correlator cycles per RE pair over one full-carrier symbol
max = 15.0

# OUTLINE, FIXED AT RTL FREEZE

[[goal]]
figure = "die_area_um2"           # die 297.00 x 149.58 um: core 294.84 x 147.42 um at 62% of the frozen netlist
min = 44425.0
max = 44426.0
