#!/usr/bin/env bash
# Out-of-context place and route of one unit: flow/ooc.sh UNIT CLOCK=MHZ ...
set -euo pipefail
unit=$1
shift
out=build/ooc/$unit${SEED:+-seed$SEED}
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "read_slang -D SYNTHESIS -I rtl/output flow/ecp5_blackboxes.sv -f flow/rtl.f --top $unit; \
  hierarchy -check -top $unit; chformal -remove; synth_ecp5 -top $unit -nowidelut; write_json $out/$unit.json"

for clock in "$@"; do
  echo "ctx.addClock(\"${clock%=*}\", ${clock#*=})"
done > "$out/clocks.py"

# A unit with I/O primitives (DELAYG, IDDRX1F, ODDRX1F) cannot be packed out of context, and
# their I/O logic needs placed pins. PINS=1 places the unit with I/O buffers instead, its pins
# on the balls of channel 0 or port 0 of the design's LPF and the rest where nextpnr puts them.
context=--out-of-context
if [ "${PINS:-0}" = 1 ]; then
  python3 - "$out/$unit.json" constraints/tbc_top.lpf > "$out/$unit.lpf" <<'PY'
import json, re, sys
ports = json.load(open(sys.argv[1]))["modules"]
top = next(m for m in ports.values() if m.get("attributes", {}).get("top"))
names = set()
for name, port in top["ports"].items():
    names.update([name] if len(port["bits"]) == 1 else [f"{name}[{i}]" for i in range(len(port["bits"]))])
for line in open(sys.argv[2]):
    found = re.search(r'"([^"]+)"', line)
    if not found or line.startswith("FREQUENCY"):
        continue
    name = found.group(1)
    unit_name = name[:-3] if name.endswith("[0]") and name[:-3] in names else name
    if unit_name in names:
        print(line.replace(f'"{name}"', f'"{unit_name}"'), end="")
PY
  context="--lpf $out/$unit.lpf --lpf-allow-unconstrained"
fi

# The figures are wanted from a unit that misses too, so timing failures do not stop the run
nextpnr-ecp5 --85k --package CABGA554 --speed 7 $context --seed "${SEED:-1}" \
  --json "$out/$unit.json" --pre-pack "$out/clocks.py" --timing-allow-fail \
  --report "$out/report.json" --log "$out/nextpnr.log" --quiet
python3 flow/timing_summary.py "$out/nextpnr.log" "$out/report.json" | tee "$out/timing.txt"
