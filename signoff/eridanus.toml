include = "signoff/eridanus.limits.toml"
design = "design.json"
patience = 4

[vars]
build = "build/eridanus"

[files]
synth = "$build/synth/eridanus.v"
def = "$build/results/6_final.def"
gds = "$build/eridanus.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MEMORIES
# The kit ships a typical view only; the SDC derates these instances by 10%.
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["sim/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside reset pins, each synchronized in its own domain"

# Mode shift leaves scan_en free, so the reset pins reach the synchronizers' first stages there
# too. Scan shift holds both resets low, and no bypass goes round the synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
to = ["u_core_reset.stage1", "u_ring_reset.stage1"]
modes = ["shift"]
reason = "outside reset pins into their two-flop synchronizers, which scan shift does not bypass"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_ring.u_node.request$*", "u_register_ring.u_config.acknowledge$*"]
reason = "request and acknowledge levels of the ring handshake"

[[crossing]]
scheme = "qualified"
from = ["u_register_ring.u_node.request_write*", "u_register_ring.u_node.request_address*", "u_register_ring.u_node.request_data*", "u_register_ring.u_config.answer_status*", "u_register_ring.u_config.answer_data*"]
reason = "request and answer words, held from before the handshake level changes until it is acknowledged"

# POWER
# Feed points on the M9 straps, no more than 40 um apart on each rail, written by
# scripts/power_sources.py (make power-sources) from the final layout of a 297.00 x 149.58 um die.
# They must be written again whenever the outline or the straps change.
[power]
sources.VDD = [
  ["M9", 13.500, 19.508], ["M9", 13.500, 56.362], ["M9", 13.500, 93.218], ["M9", 13.500, 130.072],
  ["M9", 45.500, 19.508], ["M9", 45.500, 56.362], ["M9", 45.500, 93.218], ["M9", 45.500, 130.072],
  ["M9", 77.500, 19.508], ["M9", 77.500, 56.362], ["M9", 77.500, 93.218], ["M9", 77.500, 130.072],
  ["M9", 101.500, 19.508], ["M9", 101.500, 56.362], ["M9", 101.500, 93.218], ["M9", 101.500, 130.072],
  ["M9", 133.500, 19.508], ["M9", 133.500, 56.362], ["M9", 133.500, 93.218], ["M9", 133.500, 130.072],
  ["M9", 165.500, 19.508], ["M9", 165.500, 56.362], ["M9", 165.500, 93.218], ["M9", 165.500, 130.072],
  ["M9", 189.500, 19.508], ["M9", 189.500, 56.362], ["M9", 189.500, 93.218], ["M9", 189.500, 130.072],
  ["M9", 221.500, 19.508], ["M9", 221.500, 56.362], ["M9", 221.500, 93.218], ["M9", 221.500, 130.072],
  ["M9", 253.500, 19.508], ["M9", 253.500, 56.362], ["M9", 253.500, 93.218], ["M9", 253.500, 130.072],
  ["M9", 277.500, 19.508], ["M9", 277.500, 56.362], ["M9", 277.500, 93.218], ["M9", 277.500, 130.072],
]
sources.VSS = [
  ["M9", 17.500, 19.508], ["M9", 17.500, 56.362], ["M9", 17.500, 93.218], ["M9", 17.500, 130.072],
  ["M9", 41.500, 19.508], ["M9", 41.500, 56.362], ["M9", 41.500, 93.218], ["M9", 41.500, 130.072],
  ["M9", 73.500, 19.508], ["M9", 73.500, 56.362], ["M9", 73.500, 93.218], ["M9", 73.500, 130.072],
  ["M9", 105.500, 19.508], ["M9", 105.500, 56.362], ["M9", 105.500, 93.218], ["M9", 105.500, 130.072],
  ["M9", 137.500, 19.508], ["M9", 137.500, 56.362], ["M9", 137.500, 93.218], ["M9", 137.500, 130.072],
  ["M9", 161.500, 19.508], ["M9", 161.500, 56.362], ["M9", 161.500, 93.218], ["M9", 161.500, 130.072],
  ["M9", 193.500, 19.508], ["M9", 193.500, 56.362], ["M9", 193.500, 93.218], ["M9", 193.500, 130.072],
  ["M9", 225.500, 19.508], ["M9", 225.500, 56.362], ["M9", 225.500, 93.218], ["M9", 225.500, 130.072],
  ["M9", 249.500, 19.508], ["M9", 249.500, 56.362], ["M9", 249.500, 93.218], ["M9", 249.500, 130.072],
  ["M9", 281.500, 19.508], ["M9", 281.500, 56.362], ["M9", 281.500, 93.218], ["M9", 281.500, 130.072],
]

# GOALS
# Workload power at the [power] corner (SS), with the SRAM clocks gated by their access enables.
[[goal]]
figure = "power_mw"
max = 130

# Setup slack in func at SS, at least that of release 1.2, once the clock tree was planned.
[[goal]]
figure = "setup_slack_ns"
min = 0.0119

# Hold slack in every mode at SS and FF, at least the reserve kept for flat timing at the chip's top.
[[goal]]
figure = "hold_slack_ns"
min = 0.006
