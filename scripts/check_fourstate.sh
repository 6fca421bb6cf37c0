#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

fault=0
case ${1:-} in
  "") ;;
  --fault) fault=1 ;;
  *) echo "usage: $0 [--fault]"; exit 2 ;;
esac

name=check-fourstate
work=build/ownchecks/fourstate
if [ $fault -eq 1 ]; then
  name=check-fourstate-fault
  work=build/ownchecks/fourstate_fault
fi

fail() {
  echo "$name: FAIL, $*"
  exit 1
}

# TOOLS AND INPUTS
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || fail "no cell models at $cells"
for file in tests/fourstate/dbf_tile_fourstate_tb.sv tests/fourstate/dbf_top_fourstate_tb.sv; do
  [ -f $file ] || fail "$file is missing"
done

# SCRATCH COPY OF THE RTL
rm -rf $work
mkdir -p $work
cp -r rtl $work/rtl || fail "could not copy rtl"
rtl=$work/rtl

# Icarus 13 supports neither unpacked nor packed array parameters, so the SECDED column
# tables become initialized variables. Their values never change, and the steering
# read-back in the top testbench passes through both modules.
sed -i -E "s/^( *)localparam (logic \[6:0\] COLUMN \[32\] = '\{)$/\1\2/" $rtl/top/dbf_secded_encode.sv \
  $rtl/top/dbf_secded_correct.sv
[ "$(cat $rtl/top/dbf_secded_*.sv | grep -c "^ *logic \[6:0\] COLUMN \[32\] = '{$")" -eq 2 ] \
  || fail "the SECDED tables are no longer where the Icarus rewrite expects them"

# The fault removes the reset of psum_started, which then holds X until the first psum
# sets it, so psum_valid and beam_valid are unknown through the RAM clear and at every
# fourth edge after it.
if [ $fault -eq 1 ]; then
  sed -i "/^      psum_started <= 1'b0;$/d" $rtl/tile/dbf_tile_weighting.sv
  [ "$(diff rtl/tile/dbf_tile_weighting.sv $rtl/tile/dbf_tile_weighting.sv | grep -c '^<')" -eq 1 ] \
    || fail "the fault patch did not apply to dbf_tile_weighting.sv"
fi

# SIMULATIONS
failures=0
for level in tile top; do
  start=$(date +%s)
  sources=($rtl/common/*.sv $rtl/tile/*.sv $rtl/models/*.sv)
  if [ $level = top ]; then
    sources+=($rtl/top/*.sv)
  fi
  log=$work/dbf_$level.log
  verdict=
  if ! timeout 120 iverilog -g2012 -o $work/dbf_$level.vvp -s dbf_${level}_fourstate_tb \
      tests/fourstate/dbf_${level}_fourstate_tb.sv "${sources[@]}" "$cells" > $work/dbf_${level}_compile.log 2>&1; then
    grep -v sorry $work/dbf_${level}_compile.log | tail -n 20
    verdict="did not compile"
  else
    timeout 150 vvp -n $work/dbf_$level.vvp > $log 2>&1
    status=$?
    if [ $status -ne 0 ]; then
      verdict="simulation stopped with status $status"
    elif ! grep -q "^FOURSTATE \(PASS\|FAIL\) dbf_$level$" $log; then
      verdict="simulation gave no verdict"
    fi
  fi
  seconds=$(( $(date +%s) - start ))
  grep -v '\$finish' $log 2> /dev/null | tail -n 13 | sed "s/^/  /"

  if [ -n "$verdict" ]; then
    echo "dbf_$level four-state: FAIL, $verdict ($seconds s)"
    failures=$((failures + 1))
  elif [ $fault -eq 0 ]; then
    if grep -q "^FOURSTATE PASS dbf_$level$" $log; then
      echo "dbf_$level four-state: PASS ($seconds s)"
    else
      echo "dbf_$level four-state: FAIL ($seconds s)"
      failures=$((failures + 1))
    fi
  else
    # The faulty copy must fail on the broken valid, not on something else.
    output=psum_valid
    [ $level = top ] && output=beam_valid
    if grep -q "^FOURSTATE FAIL dbf_$level$" $log && grep -q "^X on $output " $log; then
      echo "dbf_$level four-state on the faulty RTL: FAIL on $output, as expected ($seconds s)"
    else
      echo "dbf_$level four-state on the faulty RTL: not caught ($seconds s)"
      failures=$((failures + 1))
    fi
  fi
done

if [ $failures -ne 0 ]; then
  fail "$failures of 2 levels"
fi
echo "$name: PASS"
