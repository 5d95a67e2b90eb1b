#!/bin/bash
# Four-state reset test of esf
set -uo pipefail

view=${1:-}
work=${2:-}
longest=""
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
fail() { echo "fourstate: $*"; echo "FOURSTATE FAIL"; exit 1; }

[ "$view" = rtl ] || [ "$view" = netlist ] || fail "usage: run_fourstate.sh rtl WORK SOURCE_ROOT, or run_fourstate.sh netlist WORK NETLIST CHAIN_REPORT"
[ -n "$work" ] || fail "no work folder given"
for tool in iverilog vvp python3 timeout stdbuf; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Take the minimum reset length from the specification
spec=$root/doc/spec.rst
reset_ns=$(sed -n 's/^Either reset must be held for at least .*(\([0-9.]*\) ns).*/\1/p' "$spec" 2>/dev/null | head -1)
[ -n "$reset_ns" ] || fail "no minimum reset length found in the specification (section Minimum reset length)"
echo "fourstate: minimum reset length $reset_ns ns, from the specification"

# Collect the design files and the cell libraries
# The kit's Verilog cell models cover the RVT library alone and change flop outputs in the same time step
# as the clock, so models of every cell used are generated from Liberty instead.
liberty=$kit/lib/NLDM
sequential=$(ls $liberty/asap7sc7p5t_SEQ_{L,R,SL}VT_TT_nldm_220123.lib 2>/dev/null)
combinational=$(ls $liberty/asap7sc7p5t_{AO,OA,SIMPLE}_{L,R,SL}VT_TT_nldm_211120.lib.gz \
                   $liberty/asap7sc7p5t_INVBUF_{L,R,SL}VT_TT_nldm_220122.lib.gz 2>/dev/null)
[ $(echo $sequential | wc -w) -eq 3 ] || fail "sequential Liberty files missing under $liberty"
[ $(echo $combinational | wc -w) -eq 12 ] || fail "combinational Liberty files missing under $liberty"
macros="$kit/verilog/fakeram_256x128.v $kit/verilog/fakeram7_256x34.v"
for file in $macros; do
  [ -s "$file" ] || fail "SRAM model $file missing"
done

if [ "$view" = rtl ]; then
  source_root=$(cd "${3:-$root}" 2>/dev/null && pwd) || fail "no source folder ${3:-}"
  design=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/design.json") \
    || fail "cannot read design.json"
  files=""
  for file in $design; do
    [ -s "$source_root/$file" ] || fail "design file $source_root/$file missing"
    files="$files $source_root/$file"
  done
  libraries=$sequential
  sequences="together core_first apb_first"
  limit=${FOURSTATE_TIMEOUT:-300}
  echo "fourstate: RTL from $source_root ($(echo $design | wc -w) files)"
else
  netlist=${3:-}
  chains=${4:-}
  [ -s "$netlist" ] || fail "netlist ${netlist:-(none)} missing"
  [ -s "$chains" ] || fail "chain report ${chains:-(none)} missing"
  files="$(realpath "$netlist") $root/rtl/models/fakeram7_128x64.v"
  libraries="$combinational $sequential"
  sequences="shift together core_first apb_first"
  limit=${FOURSTATE_TIMEOUT:-1800}
  longest=$(awk '!/^#/ { count[$1]++ } END { for (chain in count) if (count[chain] > longest) longest = count[chain]; print longest + 0 }' "$chains")
  [ "$longest" -gt 0 ] || fail "no chain in $chains"
  echo "fourstate: netlist $netlist, longest scan chain $longest flops ($chains)"
fi
cd "$work"

# Generate the cell models
models=cells_$view.v
if [ ! -s $models ] || [ $models -ot "$here/cell_models.py" ]; then
  echo "fourstate: generating cell models from $(echo $libraries | wc -w) Liberty files"
  python3 "$here/cell_models.py" $models $libraries > cells_$view.log 2>&1 || { cat cells_$view.log; fail "cell model generation failed"; }
fi
grep "^cell_models" cells_$view.log 2>/dev/null | head -1

# Compile
# Icarus rejects the edge-sensitive path in the specify block of the kit's SRAM models, so the block is
# left out as the file is read.
echo "fourstate: compiling the testbench with the $view"
timeout 900 iverilog -g2012 -s fourstate_tb -o $view.vvp "$here/fourstate_tb.v" $files $models \
  <(sed '/^ *specify/,/^ *endspecify/d' $kit/verilog/fakeram_256x128.v) \
  <(sed '/^ *specify/,/^ *endspecify/d' $kit/verilog/fakeram7_256x34.v) > compile_$view.log 2>&1
status=$?
grep -v "SystemVerilog 'N bit vector" compile_$view.log | head -20
[ $status -eq 0 ] && [ -s $view.vvp ] || fail "compilation failed (exit $status)"

# Run each sequence from an unknown start
# The shift run takes longest on the netlist, so it runs beside the others.
run_sequence() {
  local sequence=$1
  local log=${view}_$sequence.log
  echo "fourstate: $view: sequence $sequence started (time-out $limit s)"
  timeout $limit stdbuf -oL vvp -n $view.vvp +sequence=$sequence +view=$view +reset_ns=$reset_ns \
    ${longest:+"+shift_cycles=$longest"} 2>&1 | tee $log | grep --line-buffered -E "^fourstate|^FOURSTATE" \
    | sed -u "s/^/[$sequence] /"
  local status=${PIPESTATUS[0]}
  echo "exit $status" >> $log
  if [ $status -eq 124 ]; then
    echo "fourstate: $view: sequence $sequence timed out after $limit s"
  fi
}

if [ "$view" = netlist ]; then
  run_sequence shift &
  shift_job=$!
  for sequence in ${sequences#shift }; do
    run_sequence $sequence
  done
  wait $shift_job
else
  for sequence in $sequences; do
    run_sequence $sequence
  done
fi

# Judge every run by its own last lines
verdict=0
for sequence in $sequences; do
  log=${view}_$sequence.log
  warnings=$(grep -c "^warning: ce_in" $log)
  if grep -q "^FOURSTATE PASS" $log && ! grep -q "^FOURSTATE FAIL" $log && grep -q "^exit 0$" $log; then
    echo "fourstate: $view: $sequence: pass ($warnings SRAM warnings on unknown inputs)"
  else
    verdict=1
    unknown=$(sed -n 's/^fourstate: X on \([^ ]*\) .*/\1/p' $log | sort -u | tr '\n' ' ')
    echo "fourstate: $view: $sequence: FAIL${unknown:+, unknown: $unknown}($(tail -n 1 $log))"
  fi
done

if [ $verdict -eq 0 ]; then
  echo "FOURSTATE PASS ($view)"
else
  echo "FOURSTATE FAIL ($view, logs in $work)"
fi
exit $verdict
