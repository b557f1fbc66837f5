#!/bin/sh
# usage: prove_map_write_gate.sh [RTL_DIR [WORK_DIR]]
set -e
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "${1:-$here/../../../build/l17/src/rtl}" && pwd)
work=${2:-$(mktemp -d)}
mkdir -p "$work"
cp "$here/clock_gate.v" "$here/map_macro_box.v" "$here/map_write_gate.sv" "$here/map_write_gate.sby" "$work/"
cd "$work"

# the wrapper without its concurrent assertions, and the mutant with u_cg_write on the falling edge
python3 - "$rtl/sram_512x32.sv" <<'PY'
import re, sys
text = re.sub(r"\n  \w+: assert property \(.*?\);\n", "\n", open(sys.argv[1]).read(), flags=re.S)
gate = "  clock_gate u_cg_write (\n    .clk         (clk),"
if text.count(gate) != 1:
    sys.exit("prove_map_write_gate: u_cg_write not found in sram_512x32.sv")
open("gold.sv", "w").write(text)
mutant = text.replace("module sram_512x32 (", "module sram_512x32_mutant (", 1)
open("mutant.sv", "w").write(mutant.replace(gate, gate.replace("(clk),", "(~clk),")))
PY

# the macro's pins become ports of each copy, its output shared by the two
yosys -q -l units.log -p 'read_verilog -lib map_macro_box.v; read_verilog clock_gate.v; read_verilog -sv gold.sv mutant.sv;
  hierarchy; proc; flatten; expose -evert sram_512x32/u_macro sram_512x32_mutant/u_macro; opt_clean;
  write_verilog -noattr units.v'

sby -f map_write_gate.sby > sby.log 2>&1 || true
verdict() { sed -n 's/.*\] DONE (\([A-Z]*\),.*/\1/p' "map_write_gate_$1/logfile.txt" 2>/dev/null | tail -1; }
prove=$(verdict prove); reach=$(verdict reach); back=$(verdict back_to_back)
echo "proof ${prove:-none}, cover ${reach:-none}, back-to-back writes ${back:-none} (work in $work)"
[ "$prove" = PASS ] && [ "$reach" = PASS ] && [ "$back" = FAIL ]
