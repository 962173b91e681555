#!/usr/bin/env bash
# Unit benches of single RTL modules, each built and run alone
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit
mkdir -p "$out"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -I"$root/rtl/output" \
  --top-module port_formatter_enable_tb --Mdir "$out/port_formatter_enable" -o Vbench \
  "$root/sim/ecp5/ODDRX1F.v" "$root/rtl/output/port_formatter.sv" "$root/tb/unit/port_formatter_enable_tb.sv" \
  > "$out/port_formatter_enable.build.log"
"$out/port_formatter_enable/Vbench" | tee "$out/port_formatter_enable.log"
grep -q "port_formatter_enable_tb: PASS" "$out/port_formatter_enable.log"
