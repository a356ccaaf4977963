#!/usr/bin/env bash
set -euo pipefail

parameters= stages= remove= hold= clock=clk threads=4 budget=3600 blackbox= tie= control=on
for word in "$@"; do
  name=${word%%=*}
  case $name in
    top|files|parameters|liberty|netlist|stages|folder|remove|hold|clock|threads|budget|blackbox|tie|control) printf -v "$name" '%s' "${word#*=}" ;;
    *) echo "equivalence.sh: unknown word '$word'" >&2; exit 4 ;;
  esac
done
for name in top files liberty netlist folder; do
  if [ -z "${!name:-}" ]; then
    echo "equivalence.sh: $name= is required" >&2
    exit 4
  fi
done

# the checker refuses paths through links and inputs in its own folder
root=$(pwd -P)
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in"
mkdir -p "$work/in"

# reference from the RTL, without the outputs that the layout rewires
reference_flags=()
for parameter in $parameters; do
  reference_flags+=(-G "$parameter")
done
for library in $liberty; do
  reference_flags+=(--lib "$library")
done
for port in $remove; do
  reference_flags+=(--remove-port "$port")
done
for module in $blackbox; do
  reference_flags+=(--blackbox "$module")
done
gatesyn ref --top "$top" --threads "$threads" "${reference_flags[@]}" --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $files > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 4; }

# netlist copy with the same outputs taken off, kept as inner wires, and the box pins
# named by tie= (MODULE.PIN) driven low in every instance of the box
python3 - "$(realpath "$netlist")" "$work/in/net.v" "$tie" $remove <<'EOF'
import re
import sys

source, target, ties, *ports = sys.argv[1:]
text = open(source).read()

for tie in ties.split():
    module, pin = tie.split(".")
    instances = list(re.finditer(r"\n\s*" + re.escape(module) + r"\s+(\S+)\s*\(", text))
    if not instances:
        sys.exit(f"equivalence.sh: no instance of {module} in {source}")
    for instance in reversed(instances):
        connection = re.compile(r"\.%s\s*\(" % re.escape(pin)).search(text, instance.end())
        if not connection or connection.start() > text.find(");", instance.end()):
            sys.exit(f"equivalence.sh: {instance.group(1)} has no pin {pin}")
        depth, end = 1, connection.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(text[end], 0)
            end += 1
        value = text[connection.end():end - 1].strip()
        if not (value.startswith("{") and value.endswith("}")):
            sys.exit(f"equivalence.sh: {instance.group(1)}.{pin} is not a concatenation, so its width is unknown")
        width = len(value.split(","))
        text = text[:connection.end()] + "{" + ", ".join(["1'b0"] * width) + "}" + text[end - 1:]

header_end = text.index(");") + 2
header, body = text[:header_end], text[header_end:]
for port in ports:
    header = re.sub(r",\s*" + re.escape(port) + r"\s*\)", ")", header)
    header = re.sub(r"\b" + re.escape(port) + r",\s*", "", header)
    body, count = re.subn(r"(\n\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", r"\1wire\2" + port + ";", body, count=1)
    if not count:
        sys.exit(f"equivalence.sh: no output {port} in {source}")
open(target, "w").write(header + body)
EOF

# a synthesis that kept blocks as boxes wrote stages that instantiate them undeclared, so
# the boxes' declarations are added to each stage, or the checker reads none of them
hints=
if [ -n "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  if [ -n "$blackbox" ]; then
    for stage in "$work"/in/stages/*.v; do
      cat "$work/in/ref.v.boxes" >> "$stage"
    done
  fi
  hints="hints: ['in/stages']"
fi

constants=
if [ -n "$hold" ]; then
  read -r -a held <<< "$hold"
  pairs=$(for pair in "${held[@]}"; do printf "'%s': %s, " "${pair%%=*}" "${pair#*=}"; done)
  constants="constants: {${pairs%, }}"
fi

libraries=$(for library in $liberty; do printf "'%s', " "$(realpath "$library")"; done)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(echo $clock | sed 's/ /, /g')]
control_rule: $control
$constants
$hints
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -15 run.log
cd "$root"
if [ "$status" -ne 0 ]; then
  echo "equivalence.sh: not proved (exit $status), see $work/run.log" >&2
fi
exit "$status"
