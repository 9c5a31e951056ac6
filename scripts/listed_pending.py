import sys

key, pending_file = sys.argv[1], sys.argv[2]
try:
    lines = open(pending_file).read().splitlines()
except FileNotFoundError:
    lines = []
for line in lines:
    if line.strip() and not line.startswith("#") and line.split()[0] == key:
        print(f"listed as pending: {line}")
        sys.exit(0)
print(f"FAIL: {key} failed and is not listed in {pending_file}")
sys.exit(1)
