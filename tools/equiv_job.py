import os
import re
import sys

folder, routed, synthesized, words, platform, stages = sys.argv[1:7]
inputs = os.path.join(folder, "inputs")
os.makedirs(os.path.join(inputs, "stages"), exist_ok=True)
library = os.path.join(platform, "lib", "NLDM")


# NETLIST COPIES
# The scan outputs exist only once the chains are stitched, so they leave both netlist copies
# as they leave the reference; their buffers then drive unnamed wires.
def copy_without_scan_out(source, target):
    text = open(source).read()
    start = text.index("(", text.index("module eridanus"))
    end = text.index(");", start)
    ports = [port.strip() for port in text[start + 1:end].split(",") if port.strip() != "scan_out"]
    text = text[:start + 1] + ",\n    ".join(ports) + text[end:]
    text = re.sub(r"output\s*\[15:0\]\s*scan_out;", "wire [15:0] scan_out_unchecked;", text)
    text = re.sub(r"\bscan_out\[", "scan_out_unchecked[", text)
    with open(target, "w") as copy:
        copy.write(text)


copy_without_scan_out(routed, os.path.join(inputs, "routed.v"))
copy_without_scan_out(synthesized, os.path.join(inputs, "synthesized.v"))
copy_without_scan_out(words, os.path.join(inputs, "words.v"))

# STAGE HINTS
# Synthesis names kept units with a slash in its stages and with a dot in the netlist. The
# stages are copied with dots, or the checker finds no register of the netlist in them.
unit = re.compile(r"\b(u_(?:correlator|polar|soft_path|detector|reports|re_delay|register_ring|re_ingress))/")
for name in os.listdir(stages):
    source = os.path.join(stages, name)
    if os.path.isfile(source):
        with open(source) as original, open(os.path.join(inputs, "stages", name), "w") as renamed:
            renamed.write(unit.sub(r"\1.", original.read()))

# FLOP VIEWS
# The kit models its QN flops with the inverted value as the state (ff IQN), while synthesis
# stores the true value and reads it through QN (the stages record every register as "QN
# inverted"). The checker then pairs each register with its complement. These copies name the
# stored value as the state and keep every pin's function, QN = !D of the last clock edge.
flops = re.compile(r"(DFFHQNx[123]|SDFHx[1-4])_ASAP7")
stored = {
    '"!D"': '"D"',
    '"(!D * !SE) + (!D * !SI) + (SE * !SI)"': '"(D * !SE) + (SI * SE)"',
}
libraries = []
for flavor in ("RVT", "LVT", "SLVT"):
    for group in ("SIMPLE", "AO", "OA", "INVBUF"):
        libraries += [os.path.join(library, name) for name in sorted(os.listdir(library))
                      if name.startswith(f"asap7sc7p5t_{group}_{flavor}_SS_nldm_2") and "250407" not in name]

    text = open(os.path.join(library, f"asap7sc7p5t_SEQ_{flavor}_SS_nldm_220123.lib")).read()
    cells = re.split(r"(?=\n  cell \()", text)
    for index, body in enumerate(cells):
        name = re.match(r"\n  cell \((\w+)\)", body)
        if not name or not flops.match(name.group(1)):
            continue
        state = re.search(r'ff \(IQN,IQNN\) \{\s*clocked_on : "CLK";\s*next_state : ("[^"]*");', body)
        if not state or state.group(1) not in stored or body.count("IQNN") != 1:
            sys.exit(f"equiv_job.py: unexpected flop model in {name.group(1)}")
        body = body.replace("ff (IQN,IQNN)", "ff (IQ,IQN)")
        body = body.replace(f"next_state : {state.group(1)};", f"next_state : {stored[state.group(1)]};")
        cells[index] = body
    with open(os.path.join(inputs, f"seq_{flavor}.lib"), "w") as view:
        view.write("".join(cells))
    libraries.append(f"inputs/seq_{flavor}.lib")

libraries += [os.path.join(library, f"{macro}.lib") for macro in ("fakeram_256x64", "fakeram7_128x64")]
liberty = ", ".join(repr(name) for name in libraries)

# JOBS
# The layout job pairs every flop by name, since the layout only buffers, resizes, remaps gates
# and swaps in scan flops. The word job compares synthesis's word-level reading of the RTL, whose
# flops carry the netlist's names, with the synthesized netlist, register by register; the
# registers that synthesis removed are taken from its own record there, without proof. The RTL
# job reads the RTL independently of synthesis and pairs every register of it with the
# synthesized netlist's namesake, which holds now that the RTL has no register that nothing reads.
threads = os.environ.get("FLOW_THREADS", "4")
common = f"""verilog_design1_top: eridanus
verilog_design2_top: eridanus
liberty_files: [{liberty}]
clock: [clk, ring_clk]
control_rule: off
constants: {{scan_en: 0}}
threads: {threads}
"""
with open(os.path.join(folder, "layout.yaml"), "w") as job:
    job.write(f"""input_paths:
  - ['inputs/synthesized.v', 'inputs/ref.v.boxes']
  - ['inputs/routed.v', 'inputs/ref.v.boxes']
{common}registers: paired
controls: plain
report_json: layout.json
log_file: layout.log
budget_wall_s: 300
""")
with open(os.path.join(folder, "words.yaml"), "w") as job:
    job.write(f"""input_paths:
  - ['inputs/words.v', 'inputs/ref.v.boxes']
  - ['inputs/synthesized.v', 'inputs/ref.v.boxes']
{common}registers: paired
coarse_cells: words
report_json: words.json
log_file: words.log
budget_wall_s: 300
""")
with open(os.path.join(folder, "rtl.yaml"), "w") as job:
    job.write(f"""input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/synthesized.v', 'inputs/ref.v.boxes']
{common}registers: paired
coarse_cells: true
hints: ['inputs/stages']
report_json: rtl.json
log_file: rtl.log
budget_wall_s: 600
""")
