import os
import re
import sys

folder, netlist, platform, stages = sys.argv[1:5]
inputs = os.path.join(folder, "inputs")
os.makedirs(os.path.join(inputs, "stages"), exist_ok=True)

# Synthesis names kept units with a slash in its stages and with a dot in the netlist. The
# stages are copied with dots, or the checker finds no register of the netlist in them.
unit = re.compile(r"\b(u_(?:correlator|polar|soft_path|detector|reports|re_delay|register_ring|re_ingress))/")
for name in os.listdir(stages):
    source = os.path.join(stages, name)
    if os.path.isfile(source):
        with open(source) as original, open(os.path.join(inputs, "stages", name), "w") as renamed:
            renamed.write(unit.sub(r"\1.", original.read()))

# The scan outputs exist only once the chains are stitched, so they leave the netlist's copy
# as they leave the reference; their buffers then drive unnamed wires.
text = open(netlist).read()
start = text.index("(", text.index("module eridanus"))
end = text.index(");", start)
ports = [port.strip() for port in text[start + 1:end].split(",") if port.strip() != "scan_out"]
text = text[:start + 1] + ",\n    ".join(ports) + text[end:]
text = text.replace("output [15:0] scan_out;", "wire [15:0] scan_out_unchecked;")
text = re.sub(r"\bscan_out\[", "scan_out_unchecked[", text)
with open(os.path.join(inputs, "netlist.v"), "w") as copy:
    copy.write(text)

libraries = []
for flavor in ("RVT", "LVT", "SLVT"):
    for group in ("SIMPLE", "AO", "OA", "INVBUF"):
        libraries += [os.path.join(platform, "lib", "NLDM", name)
                      for name in sorted(os.listdir(os.path.join(platform, "lib", "NLDM")))
                      if name.startswith(f"asap7sc7p5t_{group}_{flavor}_SS_nldm_2") and "250407" not in name]
    libraries.append(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_SEQ_{flavor}_SS_nldm_220123.lib"))
libraries += [os.path.join(platform, "lib", "NLDM", f"{macro}.lib") for macro in ("fakeram_256x64", "fakeram7_128x64")]

job = f"""input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/netlist.v', 'inputs/ref.v.boxes']
verilog_design1_top: eridanus
verilog_design2_top: eridanus
liberty_files: [{', '.join(repr(name) for name in libraries)}]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, ring_clk]
reset: {{rst_n: 0, ring_rst_n: 0}}
reset_cycles: 4
control_rule: off
constants: {{scan_en: 0}}
hints: ['inputs/stages']
report_json: report.json
log_file: eqcheck.log
budget_wall_s: 3600
threads: 8
"""
with open(os.path.join(folder, "job.yaml"), "w") as out:
    out.write(job)
