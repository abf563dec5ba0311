#!/bin/sh
# Equivalence of a placed netlist with the RTL

set -e
work=$1
mkdir -p "$work/in"
root=$(pwd)
work=$(realpath "$work")

# Write the reference without the scan outputs, which the RTL ties low
echo "equiv: reference of $TOP"
boxes=""
for module in $BLACKBOX; do boxes="$boxes --blackbox $module"; done
libs=""
for lib in $LIB_FILES; do libs="$libs --lib $lib"; done
gatesyn ref --top "$TOP" $libs $boxes --remove-port scan_out --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Copy the netlist with its scan outputs turned into plain wires, without the
# pads that drive them, and without the cells that have no function (bond
# pads and pad ring fillers). The stitching rewires the scan pins of hardened
# blocks, so those are left open in both designs.
echo "equiv: candidate $NETLIST"
python3 - "$work/in/ref.v" "$BLACKBOX" <<'PYTHON'
import re, sys
path, blocks = sys.argv[1], sys.argv[2].split()
text = open(path).read()
for block in blocks:
    text = re.sub(r"(^\s*%s\s[^;]*;)" % re.escape(block),
                  lambda match: re.sub(r"\.(scan_in|scan_out)\s*\([^()]*\)", r".\1()", match.group(1)), text, flags=re.M)
open(path, "w").write(text)
PYTHON
python3 - "$NETLIST" "$work/in/net.v" "$TOP" "$work/in/ref.v.boxes" "$BLACKBOX" $LIB_FILES <<'PYTHON'
import re, sys
source, target, top, boxes, blocks, *libraries = sys.argv[1:]
blocks = blocks.split()
known = set()
for path in libraries + [boxes]:
    known |= set(re.findall(r'(?:\bcell\s*\(\s*"?|\bmodule\s+)([\w$]+)', open(path).read()))
text = open(source).read()
known |= set(re.findall(r"\bmodule\s+([\w$]+)", text))
head = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
ports = [port.strip() for port in head.group(1).split(",") if port.strip() != "scan_out"]
text = text[:head.start(1)] + ",\n    ".join(ports) + text[head.end(1):]
text = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text, count=1)
dropped = {}
def keep(match):
    cell = match.group(1)
    if cell in blocks:
        return re.sub(r"\.(scan_in|scan_out)\s*\([^()]*\)", r".\1()", match.group(0))
    if re.search(r"\.pad\s*\(\s*scan_out\b", match.group(0)):
        cell = "scan output pad"
    elif cell in known or cell in ("wire", "input", "output", "inout", "assign", "module", "endmodule"):
        return match.group(0)
    dropped[cell] = dropped.get(cell, 0) + 1
    return ""
text = re.sub(r"^\s*([\w$]+)\s+\S+\s*\([^;]*\);\s*$", keep, text, flags=re.M | re.S)
# Hold the scan flops' enable low: at the chip it comes through an input pad,
# which the checker takes as a box, so the job's constant does not reach it.
# The clock gates' test enable keeps its logic, which the reference has too.
held = 0
def hold_scan_enable(match):
    global held
    held += 1
    return re.sub(r"\.SCE\s*\([^()]*\)", ".SCE(1'b0)", match.group(0))
text = re.sub(r"^\s*sg13g2_sdf\w*\s+\S+\s*\([^;]*\);", hold_scan_enable, text, flags=re.M | re.S)
print(f"equiv: scan enable held low at {held} flops")

# Fold each copy of a clock gate that the tree builder made back into its
# gate, which the checker cannot pair. A copy is folded only where its clock,
# enable and test enable reach back through buffers or pairs of inverters to
# the original's nets, or to cells of the same function, in any drive
# strength, whose inputs do; any other copy stops the job.
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
outputs = ("X", "Y", "Q", "Q_N", "GCLK")
cells, driver, spans = {}, {}, {}
for match in instance.finditer(text):
    kind, name = match.group(1), match.group(2).strip()
    if kind in ("module", "wire", "input", "output", "inout", "assign"):
        continue
    pins = {key: value.strip() for key, value in pin.findall(match.group(3))}
    cells[name] = (kind, pins)
    spans[name] = match.group(0)
    for key, value in pins.items():
        if key in outputs:
            driver[value] = (name, key)
def root(net):
    for _ in range(100):
        if net not in driver:
            return net
        kind, pins = cells[driver[net][0]]
        inner = pins.get("A")
        if kind.startswith("sg13g2_buf_"):
            net = inner
        elif kind.startswith("sg13g2_inv_") and inner in driver and cells[driver[inner][0]][0].startswith("sg13g2_inv_"):
            net = cells[driver[inner][0]][1]["A"]
        else:
            return net
    return net
def alike(first, second, depth=0):
    first, second = root(first), root(second)
    if first == second:
        return True
    if depth > 3 or first not in driver or second not in driver or driver[first][1] != driver[second][1]:
        return False
    (kind_a, pins_a), (kind_b, pins_b) = cells[driver[first][0]], cells[driver[second][0]]
    inputs = [key for key in pins_a if key not in outputs]
    same_function = re.sub(r"_\d+$", "", kind_a) == re.sub(r"_\d+$", "", kind_b)
    return same_function and all(alike(pins_a[key], pins_b[key], depth + 1) for key in inputs)
folded = {}
for name, (kind, pins) in cells.items():
    copy = re.match(r"(.*)_copy_\d+$", name)
    if kind != "sg13g2_slgcp_1" or not copy:
        continue
    original = cells.get(copy.group(1))
    if original is None or not all(alike(pins[key], original[1][key]) for key in ("CLK", "GATE", "SCE")):
        sys.exit(f"equiv: clock gate copy {name} does not match {copy.group(1)}")
    folded[pins["GCLK"]] = original[1]["GCLK"]
    text = text.replace(spans[name], "\n", 1)
def refold(match):
    net = match.group(1).strip()
    if net not in folded:
        return match.group(0)
    return "(" + folded[net] + (" )" if folded[net].startswith("\\") else ")")
text = re.sub(r"\(\s*(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\)", refold, text)
print(f"equiv: {len(folded)} clock gate copies folded into their gates")
for cell, count in sorted(dropped.items()):
    print(f"equiv: {count} {cell} left out")
open(target, "w").write(text)
PYTHON
rm -rf "$work/in/stages"
cp -r "$STAGES" "$work/in/stages"

# Write the job: functional mode, scan enable held low
clocks=$(echo $CLOCKS | sed 's/ /, /g')
libraries=$(for lib in $LIB_FILES; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'equiv.log'
JOB
if [ $(echo $CLOCKS | wc -w) -gt 1 ]; then
    echo "control_rule: off" >> "$work/job.yaml"
fi

# Prove; only exit code 0 is a pass
echo "equiv: proving $LEVEL"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
cd "$root"
if [ $status -ne 0 ]; then
    echo "equiv: $LEVEL FAILED (exit $status)"
    exit 1
fi
echo "equiv: $LEVEL passed"
