#!/bin/bash
# Equivalence of two versions of cde_core_regs (gold and gate), with the clock
# gate cell as a black box whose enable input is compared, by Yosys's equiv
# passes: equiv_simple over two cycles, then equiv_status -assert, which
# fails on any unproven pair.
# Usage: core_regs_equiv.sh GOLD_FILE GATE_FILE LOG
set -euo pipefail
gold=$1
gate=$2
log=$3
root=$(cd "$(dirname "$0")/../.." && pwd)
stub=$(mktemp --suffix=.v)
trap 'rm -f $stub' EXIT
cat > "$stub" <<'VERILOG'
(* blackbox *)
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
VERILOG
design() {
  echo "read_verilog -lib $stub"
  echo "read_slang --top cde_core_regs $root/rtl/cde_pkg.sv $root/rtl/cde_clock_gate.sv $1"
  echo "hierarchy -top cde_core_regs; proc; flatten; opt_clean"
  echo "rename cde_core_regs $2; design -stash $2"
}
{
  design "$gold" gold
  design "$gate" gate
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  echo "equiv_make gold gate equiv"
  echo "hierarchy -top equiv"
  echo "equiv_simple -seq 2"
  echo "equiv_status -assert"
} > "$log.ys"
yosys -q -l "$log" -s "$log.ys" > /dev/null
grep -E "Found [0-9]+ \\\$equiv cells|Of those cells|unproven" "$log" || true
