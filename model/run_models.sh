#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_models.sh : model checks and reference model runs
# ----------------------------------------------------------------------------
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
build=$root/build/model
threads=4
limit=300
failures=0

mkdir -p "$build"

for tool in rumur gcc python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL $tool not found"
    exit 1
  fi
done

fail() {
  echo "FAIL $1"
  failures=$((failures + 1))
}

# Murphi: translate, compile, run
check_model() {
  local name=$1 source=$2 deadlock=$3 expect=$4
  local log=$build/$name.log

  if ! rumur --threads "$threads" --deadlock-detection "$deadlock" \
       --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1; then
    fail "$name: translation ($build/$name.rumur.log)"
    return
  fi
  if ! gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
       > "$build/$name.gcc.log" 2>&1; then
    fail "$name: compilation ($build/$name.gcc.log)"
    return
  fi

  local start=$SECONDS
  timeout "$limit" "$build/$name" > "$log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1)

  if [ "$status" -eq 124 ]; then
    fail "$name: no result within $limit s"
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS $name: $states in $seconds s"
    else
      fail "$name: $(grep -A2 'error trace for' "$log" | tail -1 | sed 's/^\s*//') ($log)"
    fi
  else
    if [ "$status" -ne 0 ] && grep -q 'error(s) found' "$log"; then
      echo "PASS $name: counterexample, $(grep -A2 'error trace for' "$log" | tail -1 | sed 's/^\s*//')"
    else
      fail "$name: seeded error not found ($log)"
    fi
  fi
}

# Seeded errors are set through the FAULT constant of a copy of the model.
seeded() {
  local source=$1 fault=$2 copy=$3
  sed "s/^  FAULT: *0;/  FAULT:      $fault;/" "$source" > "$copy"
  if ! grep -q "^  FAULT: *$fault;" "$copy"; then
    fail "$copy: FAULT constant not found"
    return 1
  fi
}

messages=$here/murphi/msb_messages.m
release=$here/murphi/msb_release.m

check_model msb_messages "$messages" stuck pass
check_model msb_release "$release" stuttering pass

for fault in 1 2; do
  seeded "$messages" "$fault" "$build/msb_messages_fault$fault.m" &&
    check_model "msb_messages_fault$fault" "$build/msb_messages_fault$fault.m" stuck error
done
for fault in 1 2 3 4; do
  seeded "$release" "$fault" "$build/msb_release_fault$fault.m" &&
    check_model "msb_release_fault$fault" "$build/msb_release_fault$fault.m" stuttering error
done

# Reference model: throughput, latency, random traffic
model=$here/msb_model.py
log=$build/reference.log
if python3 "$model" --meshlets 40 > "$log" 2>&1; then
  cycles=$(awk '/^FIGURE meshlet_cycles/ {print $3}' "$log")
  latency=$(awk '/^FIGURE release_latency / {print $3}' "$log")
  bound=$(awk '/^FIGURE port_bound/ {print $3}' "$log")
  if [ -z "$cycles" ] || [ -z "$latency" ] || [ -z "$bound" ]; then
    fail "reference workload: figures missing ($log)"
  elif awk -v c="$cycles" -v l="$latency" -v b="$bound" \
         'BEGIN { exit !(c <= 210 && l == 5 && b <= 20 && b >= 11) }'; then
    echo "PASS reference workload: meshlet_cycles $cycles, latency $latency, port bound $bound"
  else
    fail "reference workload: meshlet_cycles $cycles, latency $latency, port bound $bound"
  fi
else
  fail "reference workload ($log)"
fi

for seed in 1 2 3; do
  if python3 "$model" --random "$seed" --meshlets 60 --depth 2 > "$build/random$seed.log" 2>&1; then
    echo "PASS random traffic seed $seed"
  else
    fail "random traffic seed $seed ($build/random$seed.log)"
  fi
done

if python3 "$model" --reset > "$build/reset.log" 2>&1; then
  echo "PASS clk reset in mid-traffic"
else
  fail "clk reset in mid-traffic ($build/reset.log)"
fi

# Reference model seeded errors must be caught
if python3 "$model" --meshlets 24 --fault no_reorder > "$build/fault_reorder.log" 2>&1; then
  fail "reference model: missing reorder not caught"
else
  echo "PASS reference model: $(grep -m1 ERROR "$build/fault_reorder.log")"
fi
if python3 "$model" --random 2 --meshlets 60 --depth 2 --fault no_valid_flop \
     > "$build/fault_valid.log" 2>&1; then
  fail "reference model: missing valid flop not caught"
else
  echo "PASS reference model: $(grep -m1 ERROR "$build/fault_valid.log")"
fi

if [ "$failures" -ne 0 ]; then
  echo "$failures check(s) failed"
  exit 1
fi
echo "all model checks passed"
