import re
import sys

source, target, pin, kind, shift = sys.argv[1:6]
shift = float(shift)

lines = open(source).read().split("\n")
in_pin = False
in_arc = False
changed = 0
for number, line in enumerate(lines):
    if re.match(r'\s*pin\("?%s"?\)' % re.escape(pin), line):
        in_pin = True
    elif in_pin and re.match(r"\s*pin\(", line):
        break
    elif in_pin and re.match(r"\s*timing_type\s*:\s*%s\s*;" % kind, line):
        in_arc = True
    elif in_arc and re.match(r"\s*timing\(\)", line):
        break
    elif in_arc and ("values(" in line or re.match(r'\s*"', line)):
        lines[number] = re.sub(r"-?\d+(\.\d+)?", lambda value: f"{float(value.group()) + shift:.2f}", line)
        changed += 1

if not changed:
    sys.exit(f"no {kind} arc on {pin} in {source}")
open(target, "w").write("\n".join(lines))
print(f"{kind} of {pin} moved by {shift} ps on {changed} lines of {target}")
