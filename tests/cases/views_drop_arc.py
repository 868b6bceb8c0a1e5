# A timing model with one arc of a pin removed
#
# python3 tests/cases/views_drop_arc.py MODEL OUT PIN TIMING_TYPE

import re
import sys

model, out, pin, timing_type = sys.argv[1:]
lines = open(model).read().split("\n")


def group_end(start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    sys.exit(f"case: the group at line {start + 1} of {model} never closes")


# Find the pin's group, then the timing group of the type within it
pin_start = next((index for index, line in enumerate(lines)
                  if re.match(rf'\s*pin\("?{re.escape(pin)}"?\)\s*{{', line)), None)
if pin_start is None:
    sys.exit(f"case: no pin {pin} in {model}")
pin_end = group_end(pin_start)
index = pin_start
while index < pin_end:
    if re.match(r"\s*timing\(\)\s*{", lines[index]):
        end = group_end(index)
        if any(re.match(rf"\s*timing_type\s*:\s*{timing_type}\s*;", line) for line in lines[index:end]):
            break
        index = end
    index += 1
else:
    sys.exit(f"case: pin {pin} of {model} has no {timing_type} arc")

# Write the model without that group
del lines[index:end + 1]
with open(out, "w") as handle:
    handle.write("\n".join(lines))
print(f"case: wrote {out} without the {timing_type} arc of {pin} ({end - index + 1} lines)", flush=True)
