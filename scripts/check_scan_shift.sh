#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

fault=0
database=build/dbf_tile/6_final.odb
for argument in "$@"; do
  case $argument in
    --fault) fault=1 ;;
    -*) echo "usage: $0 [--fault] [tile.odb]"; exit 2 ;;
    *) database=$argument ;;
  esac
done

name=check-scan-tile
work=build/ownchecks/scan
if [ $fault -eq 1 ]; then
  name=check-scan-tile-fault
  work=build/ownchecks/scan_fault
fi

counts=
fail() {
  echo "$name: FAIL, $*${counts:+ ($counts)}"
  exit 1
}

# TOOLS AND INPUTS
for tool in openroad iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$database" ] || fail "no tile database at $database"
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cell_models=()
for group in AO INVBUF OA SEQ SIMPLE; do
  model=$(ls $cells/asap7sc7p5t_${group}_RVT_*.v 2> /dev/null | head -n 1)
  [ -n "$model" ] || fail "no $group cell models in $cells"
  cell_models+=("$model")
done
[ -f $cells/empty.v ] || fail "no tap cell model in $cells"
cell_models+=($cells/empty.v)
start=$(date +%s)
rm -rf $work
mkdir -p $work

# NETLIST
cat > $work/write_netlist.tcl << TCL
read_db $database
write_verilog $work/tile.v
TCL
timeout 120 openroad -no_init -no_splash -exit $work/write_netlist.tcl > $work/write_netlist.log 2>&1 \
  || fail "openroad could not write the netlist (see $work/write_netlist.log)"
[ -s $work/tile.v ] || fail "openroad wrote no netlist"

# CHAIN TRACE
timeout 120 python3 tests/scan/scan_chains.py tile $work/tile.v $work/shift.v $work/chains.txt $fault \
  > $work/trace.log 2>&1 || { cat $work/trace.log; fail "chain trace failed, $(head -n 1 $work/trace.log)"; }
cat $work/trace.log
chains=$(wc -l < $work/chains.txt)
flops=$(awk '{ sum += $2 } END { print sum }' $work/chains.txt)
counts="$chains chains, $flops flops"

# SHIFT SIMULATION
plusargs=()
while read -r chain length invert; do
  plusargs+=("+length$chain=$length" "+invert$chain=$invert")
done < $work/chains.txt
timeout 120 iverilog -g2012 -o $work/shift.vvp -s dbf_tile_scan_tb tests/scan/dbf_tile_scan_tb.sv \
  tests/scan/dbf_scan_flop.sv $work/shift.v rtl/models/*.sv "${cell_models[@]}" > $work/compile.log 2>&1 \
  || { grep -v sorry $work/compile.log | tail -n 20; fail "netlist did not compile"; }
timeout 240 vvp -n $work/shift.vvp "${plusargs[@]}" > $work/shift.log 2>&1
status=$?
grep -v '\$finish' $work/shift.log | tail -n 12
[ $status -eq 124 ] && fail "simulation timed out"
[ $status -eq 0 ] || fail "simulation stopped with status $status"
grep -q '^SCAN \(PASS\|FAIL\) dbf_tile$' $work/shift.log || fail "simulation gave no verdict"
seconds=$(( $(date +%s) - start ))

# VERDICT
if [ $fault -eq 0 ]; then
  grep -q '^SCAN PASS dbf_tile$' $work/shift.log || fail "shift mismatches on $database"
  echo "$name: PASS, $chains chains with $flops flops shift through $database ($seconds s)"
  exit 0
fi
if grep -q '^SCAN FAIL dbf_tile$' $work/shift.log \
  && grep -q '^chain 1: .*, [1-9][0-9]* mismatches$' $work/shift.log; then
  echo "$name: PASS, the broken chain 1 of $chains chains ($flops flops) failed the shift check ($seconds s)"
  exit 0
fi
fail "the shift check did not catch the broken chain"
