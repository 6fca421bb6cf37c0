#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

fault=0
inputs=()
for argument in "$@"; do
  case $argument in
    --fault) fault=1 ;;
    -*) echo "usage: $0 [--fault] [top.odb [tile.v]]"; exit 2 ;;
    *) inputs+=("$argument") ;;
  esac
done
database=${inputs[0]:-build/dbf_top/6_final.odb}
tile_netlist=${inputs[1]:-build/dbf_tile/6_final.v}

name=check-scan-top
work=build/ownchecks/scan_top
if [ $fault -eq 1 ]; then
  name=check-scan-top-fault
  work=build/ownchecks/scan_top_fault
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
[ -f "$database" ] || fail "no top database at $database"
[ -f "$tile_netlist" ] || fail "no tile netlist at $tile_netlist"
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
write_verilog $work/top.v
TCL
timeout 300 openroad -no_init -no_splash -exit $work/write_netlist.tcl > $work/write_netlist.log 2>&1 \
  || fail "openroad could not write the netlist (see $work/write_netlist.log)"
[ -s $work/top.v ] || fail "openroad wrote no netlist"

# LINK AND CHAIN TRACE
timeout 300 python3 tests/scan/scan_chains.py top $work/top.v "$tile_netlist" $work $fault \
  > $work/trace.log 2>&1 || { cat $work/trace.log; fail "chain trace or link failed, $(head -n 1 $work/trace.log)"; }
cat $work/trace.log
chains=$(wc -l < $work/chains.txt)
flops=$(awk '{ sum += $2 } END { print sum }' $work/chains.txt)
latches=$(awk '{ sum += $4 } END { print sum }' $work/chains.txt)
counts="$chains chains, $flops flops, $latches lockup latches"

# COMPILE
# One simulation for each column, the spine chains going with the west one. The fault case
# runs only the simulation that holds the broken chain. The compiles run one after the other
# because each peaks at about 5 GB.
runs=(west east)
[ $fault -eq 1 ] && runs=(west)
for run in "${runs[@]}"; do
  timeout 900 iverilog -g2012 -o $work/$run.vvp -s dbf_top_scan_tb tests/scan/dbf_top_scan_tb.sv \
    tests/scan/dbf_scan_flop.sv $work/top_$run.v $work/tile.v rtl/models/*.sv "${cell_models[@]}" \
    > $work/compile_$run.log 2>&1
  status=$?
  [ $status -eq 124 ] && fail "the $run compile timed out"
  [ $status -eq 0 ] || { grep -v sorry $work/compile_$run.log | tail -n 20; fail "the $run netlist did not compile or link"; }
  if grep -q "warning: Port .* expects" $work/compile_$run.log; then
    grep "warning: Port .* expects" $work/compile_$run.log | head -n 5
    fail "port widths differ between the top and tile netlists"
  fi
done

# SHIFT SIMULATION
for run in "${runs[@]}"; do
  plusargs=()
  while read -r chain length invert count member; do
    [ "$member" = "$run" ] && plusargs+=("+length$chain=$length" "+invert$chain=$invert" "+latches$chain=$count")
  done < $work/chains.txt
  ( timeout 3600 vvp -n $work/$run.vvp "${plusargs[@]}" > $work/shift_$run.log 2>&1
    echo $? > $work/shift_$run.status ) &
done
wait
for run in "${runs[@]}"; do
  grep -v '\$finish' $work/shift_$run.log | tail -n 14
  status=$(cat $work/shift_$run.status)
  [ "$status" -eq 124 ] && fail "the $run simulation timed out"
  [ "$status" -eq 0 ] || fail "the $run simulation stopped with status $status"
  grep -q '^SCAN \(PASS\|FAIL\) dbf_top$' $work/shift_$run.log || fail "the $run simulation gave no verdict"
done
seconds=$(( $(date +%s) - start ))

# VERDICT
if [ $fault -eq 0 ]; then
  for run in "${runs[@]}"; do
    grep -q '^SCAN PASS dbf_top$' $work/shift_$run.log || fail "shift mismatches on $database in the $run simulation"
  done
  simulated=$(cat $work/shift_*.log | grep -c '^chain [0-9]*: .* 0 mismatches, [0-9]* latch holds, 0 latch errors$')
  [ "$simulated" -eq "$chains" ] || fail "$simulated of $chains chains reported as passing"
  echo "$name: PASS, $chains chains with $flops flops and $latches lockup latches shift through $database ($seconds s)"
  exit 0
fi
if grep -q '^SCAN FAIL dbf_top$' $work/shift_west.log \
  && grep -q '^chain 9: .*, [1-9][0-9]* mismatches, ' $work/shift_west.log; then
  echo "$name: PASS, the broken chain 9 of $chains chains ($flops flops, $latches lockup latches) failed the shift check ($seconds s)"
  exit 0
fi
fail "the shift check did not catch the broken chain"
