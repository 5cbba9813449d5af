"""Merge Liberty models written at several input slews into one view.

Each setup, hold, recovery and removal check on an input pin becomes a table
over the pin's own transition, and each input pin gets its slew limit. Every
other line must be the same in all the models.
"""
import re
import sys

output, limits_file, *rest = sys.argv[1:]
slews = [s for s in rest if not s.endswith(".lib")]
models = [s for s in rest if s.endswith(".lib")]
if len(slews) != len(models) or len(slews) < 2:
    sys.exit(f"view_tables: {len(slews)} slews for {len(models)} models")

limits = {}
with open(limits_file) as f:
    for line in f:
        name, value = line.split()
        limits[name] = value

texts = []
for model in models:
    with open(model) as f:
        texts.append(f.read().splitlines())
if len({len(t) for t in texts}) != 1:
    sys.exit("view_tables: the models differ in length")

template = "input_slew"
# ps that a delay arc may differ between the models
TOLERANCE = 0.01
checks = ("setup_", "hold_", "recovery_", "removal_")
out = []
pin = None
timing_type = None
in_constraint = False
seen = set()
for number, lines in enumerate(zip(*texts), 1):
    line = lines[0]
    stripped = line.strip()
    if stripped.startswith("values("):
        if in_constraint:
            numbers = [re.fullmatch(r'values\("([-0-9.eE]+)"\);', l.strip()) for l in lines]
            if not all(numbers):
                sys.exit(f"view_tables: line {number}: a check that is not one value")
            indent = line[: len(line) - len(line.lstrip())]
            out.append(indent + 'values("' + ", ".join(m.group(1) for m in numbers) + '");')
            in_constraint = False
            continue
        # Arcs other than the checks may move by rounding alone: the top's
        # clock path passes a mux and clock gates whose other inputs take
        # the session's slew (0.3 fs at most on the sixth build's top).
        if len(set(lines)) != 1:
            rows = [re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", l) for l in lines]
            spread = max(
                max(float(v[i]) for v in rows) - min(float(v[i]) for v in rows)
                for i in range(len(rows[0]))
            ) if len({len(r) for r in rows}) == 1 else float("inf")
            if spread > TOLERANCE:
                sys.exit(f"view_tables: line {number}: a delay arc depends on the input slew")
        out.append(line)
        continue
    if len(set(lines)) != 1:
        sys.exit(f"view_tables: line {number}: the models differ outside their values")

    if stripped.startswith("lu_table_template(") and template not in seen:
        seen.add(template)
        out += [
            f"  lu_table_template({template}) {{",
            "    variable_1 : constrained_pin_transition;",
            '    index_1("' + ", ".join(f"{float(s):.5f}" for s in slews) + '");',
            "  }",
        ]
    match = re.match(r'\s*pin\("(.+)"\)\s*\{', line)
    if match:
        pin = match.group(1)
        timing_type = None
        out.append(line)
        if pin in limits:
            indent = line[: len(line) - len(line.lstrip())] + "  "
            out.append(f"{indent}max_transition : {limits[pin]};")
            seen.add(pin)
        continue
    match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
    if match:
        timing_type = match.group(1)
    match = re.match(r"(\s*)(rise|fall)_constraint\(scalar\)\s*\{", line)
    if match and timing_type and timing_type.startswith(checks):
        indent = match.group(1)
        out.append(f"{indent}{match.group(2)}_constraint({template}) {{")
        in_constraint = True
        continue
    out.append(line)

missing = sorted(set(limits) - seen)
if template not in seen or missing:
    sys.exit(f"view_tables: no template written, or pins without a limit: {missing[:5]}")
with open(output, "w") as f:
    f.write("\n".join(out) + "\n")
print(f"view_tables: {output} from {len(models)} models, {len(limits)} input limits")
