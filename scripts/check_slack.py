import glob
import os
import re
import sys

reports, pending_file = sys.argv[1], sys.argv[2]
pending = []
if os.path.exists(pending_file):
    pending = [line.split()[0] for line in open(pending_file) if line.strip() and not line.startswith("#")]


def listed(check, kind):
    return any(key.startswith(f"eridanus:{check}") and (kind in key or key.endswith("*")) for key in pending)


text = open(os.path.join(reports, "6_eco.tns.txt")).read()
setup = float(re.search(r"worst slack max (\S+)", text).group(1))
hold = float(re.search(r"worst slack min (\S+)", text).group(1))
rounds = sorted(glob.glob(os.path.join(reports, "6_eco_drc_*.rpt")))
last = rounds[-1] if rounds else os.path.join(reports, "5_route_drc.rpt")
markers = open(last).read().count("violation type") if os.path.exists(last) else 0
print(f"after the ECO stage: setup {setup:.2f} ps, hold {hold:.2f} ps, router markers {markers}")

failures = []
if setup < 0 and not listed("slack", "setup"):
    failures.append(f"setup slack {setup:.2f} ps is not in {pending_file}")
if hold < 0 and not listed("slack", "hold"):
    failures.append(f"hold slack {hold:.2f} ps is not in {pending_file}")
if markers and not listed("routing", "rules"):
    failures.append(f"{markers} router markers are not in {pending_file}")
for failure in failures:
    print("FAIL:", failure)
if failures:
    sys.exit(1)
print("PASS: slack and routing, or listed as pending")
