#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

fault=0
database=build/dbf_tile/3_4_detail_place.odb
for argument in "$@"; do
  case $argument in
    --fault) fault=1 ;;
    -*) echo "usage: $0 [--fault] [placed.odb]"; exit 2 ;;
    *) database=$argument ;;
  esac
done

name=check-scan-tile
work=build/ownchecks/scan
if [ $fault -eq 1 ]; then
  name=check-scan-tile-fault
  work=build/ownchecks/scan_fault
fi

fail() {
  echo "$name: FAIL, $*"
  exit 1
}

# TOOLS AND INPUTS
for tool in openroad iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$database" ] || fail "no placed database at $database"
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
write_verilog $work/placed.v
TCL
timeout 120 openroad -no_init -no_splash -exit $work/write_netlist.tcl > $work/write_netlist.log 2>&1 \
  || fail "openroad could not write the netlist (see $work/write_netlist.log)"
[ -s $work/placed.v ] || fail "openroad wrote no netlist"

# CHAIN TRACE
# Each chain is followed backwards from scan_out through buffers and inverters to its
# flops' SI pins, so every net on the way has exactly one driver. The fault case then
# moves one SI pin in the simulated copy only, after the trace.
timeout 120 python3 - $work/placed.v $work/shift.v $work/chains.txt $fault << 'PYTHON' \
  > $work/trace.log 2>&1 || { cat $work/trace.log; fail "chain trace failed"; }
import re
import sys

netlist_path, simulated_path, chains_path, fault = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4] == "1"
text = open(netlist_path).read()

instance_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s)]+)\s*\)")
assign_pattern = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$")

drivers = {}
flops = {}
body = text[text.index(");") + 2:]
for statement in body.split(";"):
    assign = assign_pattern.match(statement)
    if assign:
        drivers[assign.group(1)] = ("assign", None, assign.group(2))
        continue
    instance = instance_pattern.match(statement)
    if not instance or instance.group(1) in ("input", "output", "wire", "inout"):
        continue
    cell, inst = instance.group(1), instance.group(2)
    pins = dict(pin_pattern.findall(instance.group(3)))
    if cell.startswith("SDFH"):
        flops[inst] = pins
        drivers[pins["QN"]] = ("flop", inst, pins["SI"])
    elif re.match(r"(BUF|HB\d)", cell) and "Y" in pins:
        drivers[pins["Y"]] = ("buffer", inst, pins["A"])
    elif cell.startswith("INV") and "Y" in pins:
        drivers[pins["Y"]] = ("inverter", inst, pins["A"])

chains = []
for chain in range(4):
    net = f"scan_out[{chain}]"
    order = []
    inversions = 0
    seen = set()
    while net != f"scan_in[{chain}]":
        if net in seen or net not in drivers:
            sys.exit(f"chain {chain}: net {net} is not driven by a buffer, inverter or scan flop")
        seen.add(net)
        kind, inst, net = drivers[net]
        if kind == "flop":
            order.append(inst)
            inversions += 1
        elif kind == "inverter":
            inversions += 1
    order.reverse()
    chains.append((order, inversions % 2))
    print(f"chain {chain}: {len(order)} flops, {inversions} inversions")

on_chains = sum(len(order) for order, _ in chains)
if on_chains != len(flops) or len(set().union(*[set(order) for order, _ in chains])) != on_chains:
    sys.exit(f"{len(flops)} scan flops in the netlist, {on_chains} on the chains")

with open(chains_path, "w") as chains_file:
    for chain, (order, invert) in enumerate(chains):
        chains_file.write(f"{chain} {len(order)} {invert}\n")

# The kit's cell Verilog exists only in RVT, which has the same function as LVT and SLVT.
simulated = re.sub(r"^( [A-Za-z]\w*_ASAP7_75t_)(L|SL) ", r"\1R ", text, flags=re.M)
simulated = re.sub(r"^ SDFHx\d_ASAP7_75t_R ", " dbf_scan_flop ", simulated, flags=re.M)

if fault:
    order = chains[1][0]
    target = order[len(order) // 2]
    bypassed = order[len(order) // 2 - 1]
    new_net = flops[bypassed]["SI"]
    start = simulated.index(f" dbf_scan_flop {target} ")
    end = simulated.index(";", start)
    statement, count = re.subn(r"\.SI\(\s*(\\\S+|[^\s)]+)\s*\)", f".SI({new_net} )", simulated[start:end])
    if count != 1:
        sys.exit(f"fault: SI pin of {target} not found")
    simulated = simulated[:start] + statement + simulated[end:]
    print(f"fault: SI of {target} moved to {new_net}, so chain 1 skips {bypassed}")

open(simulated_path, "w").write(simulated)
PYTHON
cat $work/trace.log

# SHIFT SIMULATION
plusargs=()
while read -r chain length invert; do
  plusargs+=("+length$chain=$length" "+invert$chain=$invert")
done < $work/chains.txt
timeout 120 iverilog -g2012 -o $work/shift.vvp -s dbf_tile_scan_tb tests/scan/dbf_tile_scan_tb.sv \
  $work/shift.v rtl/models/*.sv "${cell_models[@]}" > $work/compile.log 2>&1 \
  || { grep -v sorry $work/compile.log | tail -n 20; fail "netlist did not compile"; }
timeout 240 vvp -n $work/shift.vvp "${plusargs[@]}" > $work/shift.log 2>&1
status=$?
grep -v '\$finish' $work/shift.log | tail -n 12
[ $status -eq 0 ] || fail "simulation stopped with status $status"
grep -q '^SCAN \(PASS\|FAIL\) dbf_tile$' $work/shift.log || fail "simulation gave no verdict"
seconds=$(( $(date +%s) - start ))

# VERDICT
if [ $fault -eq 0 ]; then
  grep -q '^SCAN PASS dbf_tile$' $work/shift.log || fail "shift mismatches on $database"
  echo "$name: PASS, every chain of $database shifts ($seconds s)"
  exit 0
fi
if grep -q '^SCAN FAIL dbf_tile$' $work/shift.log \
  && grep -q '^chain 1: .*, [1-9][0-9]* mismatches$' $work/shift.log; then
  echo "$name: PASS, the broken chain 1 failed the shift check ($seconds s)"
  exit 0
fi
fail "the shift check did not catch the broken chain"
