#!/usr/bin/env bash
# usage: tb/arith/run.sh [bad]
# Without an argument every arithmetic unit is checked at each parameter set
# of the design. With "bad" the same checks run against altered copies of the
# units, and the run passes only if every check finds the error.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tb/arith
rtl=$root/rtl
mode=${1:-good}
threads=${THREADS:-4}
formal_limit=300
exhaustive_limit=900

case $mode in
  good) out=$root/build/arith ;;
  bad) out=$root/build/arith/bad ;;
  *) echo "usage: $0 [bad]" >&2; exit 2 ;;
esac

fail() {
  echo "ARITH FAIL: $*"
  exit 1
}

for tool in yosys yosys-abc verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

start=$(date +%s)
rm -rf "$out/checks" "$out/plan"
mkdir -p "$out/checks" "$out/plan"

# parameter sets from the elaborated design
python3 "$here/instances.py" "$rtl" "$out/plan" || fail "instances of the units not all known"
plan=$out/plan/plan.tsv
[ -s "$plan" ] || fail "empty plan $plan"

# altered units, one inverted bit each
# The bit of a Booth row and of a square term is inverted only when the
# multiplicand or the value is all ones, so that only an exhaustive sweep
# is sure to meet it.
altered=$out/altered
if [ "$mode" = bad ]; then
  rm -rf "$altered"
  mkdir -p "$altered"
  python3 - "$rtl" "$altered" <<'PYTHON'
import sys
rtl, altered = sys.argv[1:]
changes = {
    "booth_rows": ("assign rows[k][column] = picked[k][column-2*k];",
                   "assign rows[k][column] = picked[k][column-2*k] ^ (k == 1 && column == 3 && &multiplicand);"),
    "carry_save_tree": ("assign stage[level+1][2*group] = a ^ b ^ c;",
                        "assign stage[level+1][2*group] = a ^ b ^ c ^ WIDTH'(level == 0 && group == 0);"),
    "carry_save_reduce": ("assign stage[level+1][2*group] = a ^ b ^ c;",
                          "assign stage[level+1][2*group] = a ^ b ^ c ^ WIDTH'(level == 0 && group == 0);"),
    "square_sum": ("assign rows[row][column] = ~value[0];",
                   "assign rows[row][column] = ~value[0] ^ (row == 0 && &value);"),
    "prefix_adder": ("assign generated[level+1][position] = node_generated;",
                     "assign generated[level+1][position] = node_generated ^ (level == 0 && position == 1);"),
}
for unit, (old, new) in changes.items():
    text = open(f"{rtl}/{unit}.sv").read()
    assert text.count(old) == 1, f"{unit}: {old}"
    open(f"{altered}/{unit}.sv", "w").write(text.replace(old, new))
PYTHON
fi

unit_file() {
  if [ "$mode" = bad ] && [ "$1" = "$2" ]; then
    echo "$altered/$1.sv"
  else
    echo "$rtl/$1.sv"
  fi
}

# sources of a unit, the one under check altered in a bad run
sources_of() {
  case $1 in
    square_sum) echo "$(unit_file carry_save_reduce "$1") $(unit_file square_sum "$1")" ;;
    *) unit_file "$1" "$1" ;;
  esac
}

# result file: PASS, MISMATCH (a counterexample) or ERROR, then the detail
formal() {
  local name=$1 unit=$2 settings=$3 work=$4
  local property=ok
  case $unit in
    carry_save_tree|carry_save_reduce) property=steps_ok ;;
  esac

  local parameters="" setting
  for setting in $settings; do
    parameters+=" -G $setting"
  done
  cat > "$work/miter.ys" <<EOF
read_slang -I $here $(sources_of "$unit") $here/${unit}_check.sv --top ${unit}_check$parameters
prep -top ${unit}_check -flatten
add -assert $property
delete -port o:*
techmap
opt -fast
aigmap
opt_clean
write_aiger $work/miter.aig
EOF
  if ! timeout $formal_limit yosys -q -s "$work/miter.ys" > "$work/yosys.log" 2>&1; then
    echo "ERROR miter not built, see $work/yosys.log" > "$work/result"
    return
  fi

  # no outputs and exactly one bad-state property
  local header
  header=$(head -c 100 "$work/miter.aig" | head -n 1)
  if ! [[ $header =~ ^aig\ [0-9]+\ [0-9]+\ 0\ 0\ [0-9]+\ 1(\ 0)*$ ]]; then
    echo "ERROR miter header '$header' is not one combinational property" > "$work/result"
    return
  fi

  timeout $formal_limit yosys-abc -c "&r $work/miter.aig; &cec -m" > "$work/abc.log" 2>&1 || true
  if grep -q "^Networks are equivalent" "$work/abc.log"; then
    echo "PASS proved, ABC &cec on $property" > "$work/result"
  elif grep -q "^Networks are NOT EQUIVALENT" "$work/abc.log"; then
    echo "MISMATCH ABC &cec found a counterexample to $property" > "$work/result"
  else
    echo "ERROR ABC &cec undecided or stopped, see $work/abc.log" > "$work/result"
  fi
}

exhaustive() {
  local name=$1 unit=$2 settings=$3 negate=$4 work=$5
  local -A value
  local setting parameters=()
  for setting in $settings; do
    value[${setting%%=*}]=${setting#*=}
    parameters+=("-G$setting")
  done

  local arguments
  case $unit in
    booth_rows) arguments="$((2 * ${value[DIGITS]})) ${value[MULTIPLICAND_WIDTH]} $negate" ;;
    square_sum) arguments="${value[WIDTH]} 7" ;;
  esac

  if ! timeout $exhaustive_limit verilator --cc --exe --build -O3 -j 1 --prefix Vcheck \
      --top-module "${unit}_check" "${parameters[@]}" -Mdir "$work/obj" -CFLAGS -O2 -o check \
      $(sources_of "$unit") "$here/${unit}_check.sv" "$here/$unit.cpp" > "$work/build.log" 2>&1; then
    echo "ERROR model not built, see $work/build.log" > "$work/result"
    return
  fi

  local status=0
  timeout $exhaustive_limit "$work/obj/check" $arguments > "$work/run.log" 2>&1 || status=$?
  local summary
  summary=$(grep "^cases " "$work/run.log" || true)
  if [ $status -eq 0 ] && [[ $summary =~ ^cases\ ([0-9]+)\ failures\ 0 ]]; then
    echo "PASS exhaustive, $summary" > "$work/result"
  elif [ $status -eq 1 ] && [[ $summary =~ ^cases\ [0-9]+\ failures\ [1-9] ]]; then
    echo "MISMATCH $summary, first: $(grep -m1 '^mismatch' "$work/run.log")" > "$work/result"
  elif [ $status -eq 1 ] && grep -q "the caller needs" "$work/run.log"; then
    echo "MISMATCH $(grep -m1 'the caller needs' "$work/run.log")" > "$work/result"
  else
    echo "ERROR simulation ended with status $status, see $work/run.log" > "$work/result"
  fi
}

run_check() {
  local name=$1 unit=$2 method=$3 settings=$4 negate=$5
  local work=$out/checks/$name
  mkdir -p "$work"
  local begin
  begin=$(date +%s.%N)
  if [ "$method" = formal ]; then
    formal "$name" "$unit" "$settings" "$work"
  else
    exhaustive "$name" "$unit" "$settings" "$negate" "$work"
  fi
  awk -v begin="$begin" -v end="$(date +%s.%N)" 'BEGIN { print end - begin }' > "$work/seconds"
}

# checks side by side, at most THREADS at a time
while IFS=$'\t' read -r name unit method settings negate bits instances; do
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n || true
  done
  note=$settings
  if [ "$negate" != - ]; then
    note+=" negate=$negate"
  fi
  echo "arith: $name started ($method, $note)"
  run_check "$name" "$unit" "$method" "$settings" "$negate" &
done < "$plan"
wait

# verdicts
checks=0
passed=0
mismatched=0
while IFS=$'\t' read -r name unit method settings negate bits instances; do
  work=$out/checks/$name
  result=$(cat "$work/result" 2> /dev/null || echo "ERROR no result")
  seconds=$(printf "%.1f" "$(cat "$work/seconds" 2> /dev/null || echo 0)")
  status=${result%% *}
  detail=${result#* }
  checks=$((checks + 1))
  [ "$status" = PASS ] && passed=$((passed + 1))
  [ "$status" = MISMATCH ] && mismatched=$((mismatched + 1))
  verdict=FAIL
  [ "$status" = PASS ] && verdict=PASS
  echo "ARITH $verdict $name: $detail ($seconds s)"
  for instance in $instances; do
    echo "ARITH $verdict   $instance"
  done
done < "$plan"

elapsed=$(($(date +%s) - start))
if [ "$mode" = good ]; then
  if [ $passed -eq $checks ]; then
    echo "ARITH PASS: $checks parameter sets, every instance checked ($elapsed s, THREADS=$threads)"
    exit 0
  fi
  echo "ARITH FAIL: $((checks - passed)) of $checks parameter sets not proved ($elapsed s)"
  exit 1
fi

# an instance outside the design must stop the plan
uncovered=$out/uncovered
rm -rf "$uncovered"
mkdir -p "$uncovered"
cp "$rtl"/*.sv "$uncovered/"
cat > "$uncovered/spare_adder.sv" <<'EOF'
module spare_adder (
  input  logic [8:0] a,
  input  logic [8:0] b,
  output logic [8:0] sum
);

  prefix_adder #(
    .WIDTH(9)
  ) u_spare (
    .a(a),
    .b(b),
    .carry_in(1'b0),
    .sum(sum),
    .carry()
  );

endmodule
EOF
coverage=missed
if ! python3 "$here/instances.py" "$uncovered" "$uncovered/plan" > "$uncovered/plan.log" 2>&1 \
    && grep -q "u_spare of prefix_adder is not in the elaborated design" "$uncovered/plan.log"; then
  coverage=found
fi
echo "ARITH-BAD instance list: unused instance u_spare $coverage"

if [ $mismatched -eq $checks ] && [ $coverage = found ]; then
  echo "ARITH-BAD PASS: all $checks checks found the altered bit ($elapsed s)"
  exit 0
fi
echo "ARITH-BAD FAIL: $mismatched of $checks checks found the altered bit, unused instance $coverage"
exit 1
