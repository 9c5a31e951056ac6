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
# They must be written again whenever the outline changes.
[power]
sources.VDD = [
  ["M9", 15.080, 19.508], ["M9", 15.080, 56.362], ["M9", 15.080, 93.218], ["M9", 15.080, 130.072],
  ["M9", 47.080, 19.508], ["M9", 47.080, 56.362], ["M9", 47.080, 93.218], ["M9", 47.080, 130.072],
  ["M9", 71.080, 19.508], ["M9", 71.080, 56.362], ["M9", 71.080, 93.218], ["M9", 71.080, 130.072],
  ["M9", 103.080, 19.508], ["M9", 103.080, 56.362], ["M9", 103.080, 93.218], ["M9", 103.080, 130.072],
  ["M9", 135.080, 19.508], ["M9", 135.080, 56.362], ["M9", 135.080, 93.218], ["M9", 135.080, 130.072],
  ["M9", 167.080, 19.508], ["M9", 167.080, 56.362], ["M9", 167.080, 93.218], ["M9", 167.080, 130.072],
  ["M9", 191.080, 19.508], ["M9", 191.080, 56.362], ["M9", 191.080, 93.218], ["M9", 191.080, 130.072],
  ["M9", 223.080, 19.508], ["M9", 223.080, 56.362], ["M9", 223.080, 93.218], ["M9", 223.080, 130.072],
  ["M9", 255.080, 19.508], ["M9", 255.080, 56.362], ["M9", 255.080, 93.218], ["M9", 255.080, 130.072],
  ["M9", 279.080, 19.508], ["M9", 279.080, 56.362], ["M9", 279.080, 93.218], ["M9", 279.080, 130.072],
]
sources.VSS = [
  ["M9", 19.080, 19.508], ["M9", 19.080, 56.362], ["M9", 19.080, 93.218], ["M9", 19.080, 130.072],
  ["M9", 43.080, 19.508], ["M9", 43.080, 56.362], ["M9", 43.080, 93.218], ["M9", 43.080, 130.072],
  ["M9", 75.080, 19.508], ["M9", 75.080, 56.362], ["M9", 75.080, 93.218], ["M9", 75.080, 130.072],
  ["M9", 107.080, 19.508], ["M9", 107.080, 56.362], ["M9", 107.080, 93.218], ["M9", 107.080, 130.072],
  ["M9", 131.080, 19.508], ["M9", 131.080, 56.362], ["M9", 131.080, 93.218], ["M9", 131.080, 130.072],
  ["M9", 163.080, 19.508], ["M9", 163.080, 56.362], ["M9", 163.080, 93.218], ["M9", 163.080, 130.072],
  ["M9", 195.080, 19.508], ["M9", 195.080, 56.362], ["M9", 195.080, 93.218], ["M9", 195.080, 130.072],
  ["M9", 219.080, 19.508], ["M9", 219.080, 56.362], ["M9", 219.080, 93.218], ["M9", 219.080, 130.072],
  ["M9", 251.080, 19.508], ["M9", 251.080, 56.362], ["M9", 251.080, 93.218], ["M9", 251.080, 130.072],
  ["M9", 283.080, 19.508], ["M9", 283.080, 56.362], ["M9", 283.080, 93.218], ["M9", 283.080, 130.072],
]
