"""Copy a partition's Liberty view with a slew limit on each data input pin.

The view's input constraints are scalars, taken at the partition's own
input slew. In run top_route_9 the top brought 165 ps on average to the
partitions' inputs (592 ps at worst), which no check saw, and flat timing
read a fill input 100 ps worse than the top did on the view. With a limit
on the pins the top's repair buffers those nets.
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: liberty_pin_slew.py VIEW LIMIT_PS OUT")
    view, limit, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    lines = open(view).read().split("\n")
    result = []
    limited = 0
    for index, line in enumerate(lines):
        result.append(line)
        if line.strip() != "direction : input;" or index == 0:
            continue
        pin = re.match(r'\s*pin\("([^"]+)"\)\s*\{', lines[index - 1])
        if not pin or pin.group(1) in ("VDD", "VSS"):
            continue
        if index + 1 < len(lines) and lines[index + 1].strip() == "clock : true;":
            continue
        indent = line[: len(line) - len(line.lstrip())]
        result.append(f"{indent}max_transition : {limit:g};")
        limited += 1
    if not limited:
        sys.exit(f"liberty_pin_slew.py: no data input pin in {view}")
    with open(out, "w") as file:
        file.write("\n".join(result))
    print(f"liberty_pin_slew.py: {limited} input pins of {view} limited to {limit:g} ps")


if __name__ == "__main__":
    main()
