#!/usr/bin/env bash
# Murphi model runs

set -u
cd "$(dirname "$0")/../.."

source_dir=model/murphi
out=build/model
limit=300
passed=0
failed=0

mkdir -p "$out"

# Fail at once without the checker
if ! command -v rumur > /dev/null; then
  echo "model: rumur is not installed (apt package rumur)"
  echo "0 passed, 1 failed"
  exit 1
fi

# Check one configuration: name, model, expected outcome, failing property, sed edits
check() {
  local name=$1 model=$2 expect=$3 property=$4
  shift 4
  local file=$out/$name.m
  local log=$out/$name.log

  echo "model: $name (expect $expect)"
  cp "$source_dir/$model.m" "$file"

  # Apply each edit and refuse one that changes nothing
  local edit before
  for edit in "$@"; do
    before=$(md5sum < "$file")
    sed -i "$edit" "$file"
    if [ "$(md5sum < "$file")" = "$before" ]; then
      echo "model: $name FAILED, edit '$edit' matched nothing"
      failed=$((failed + 1))
      return
    fi
  done

  # Generate and compile the verifier
  if ! rumur --quiet --colour off --threads 4 --pack-state off \
      --deadlock-detection off --output "$out/$name.c" "$file" \
    || ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "model: $name FAILED, verifier did not build"
    failed=$((failed + 1))
    return
  fi

  # Run it under the time limit
  local start=$SECONDS status
  timeout "$limit" "$out/$name" > "$log" 2>&1
  status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -oE '[0-9]+ states' "$log" | tail -n 1)

  # Judge the outcome
  local verdict=FAILED
  if [ "$status" -eq 124 ]; then
    echo "model: $name FAILED, ran past $limit s"
    failed=$((failed + 1))
    return
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
      verdict=passed
    fi
  elif [ "$status" -ne 0 ] && grep -qF "$property" "$log"; then
    verdict=passed
  fi

  if [ "$verdict" = passed ] && [ "$expect" = pass ]; then
    passed=$((passed + 1))
    echo "model: $name passed, $states in $seconds s"
  elif [ "$verdict" = passed ]; then
    passed=$((passed + 1))
    echo "model: $name passed, fault found by \"$property\" after $states in $seconds s"
  else
    failed=$((failed + 1))
    echo "model: $name FAILED, see $log"
    grep -m 1 -E "failed|not hit" "$log"
  fi
}

# Link credit loop
check link_credit link_credit pass ""
check link_credit_depth4 link_credit pass "" \
  "s/LINK_DEPTH: 2;/LINK_DEPTH: 4;/" "s/WORD_RANGE: 3;/WORD_RANGE: 5;/"
check link_credit_masked_credit link_credit pass "" \
  "s/CREDIT_REGISTER: 0;/CREDIT_REGISTER: 2;/"
check link_credit_reset_skew1 link_credit pass "" \
  "s/RESET_SKEW: 0;/RESET_SKEW: 1;/"

# Link faults that must be found
check link_credit_gated_credit link_credit fail "credits conserved" \
  "s/CREDIT_REGISTER: 0;/CREDIT_REGISTER: 1;/"
check link_credit_pop_ignores_gate link_credit fail "no word lost or duplicated" \
  "s/POP_IGNORES_GATE: false;/POP_IGNORES_GATE: true;/"
check link_credit_reset_skew2 link_credit fail "credits conserved" \
  "s/RESET_SKEW: 0;/RESET_SKEW: 2;/"
check link_credit_wait4 link_credit fail "word consumed within MAX_WAIT willing cycles" \
  "s/MAX_WAIT: 5;/MAX_WAIT: 4;/"
check link_credit_no_wake link_credit fail "word consumed within MAX_WAIT willing cycles" \
  "s/pm_wake_req := was_held > 0;/pm_wake_req := false;/"
check link_credit_stuck_pointer link_credit fail "word read in order" \
  "s/buffer\[i\] := buffer\[i + 1\];/buffer[i] := buffer[i];/"
check link_credit_frozen_credit link_credit fail "credit returns to a counter below LINK_DEPTH" \
  "s/CREDIT_REGISTER: 0;/CREDIT_REGISTER: 1;/" '/^invariant "credits conserved"/,+1d'
check link_credit_double_credit link_credit fail "word arrives at a free entry" \
  "s/credit_reg := pop;/credit_reg := pop | (out_valid \& active);/" '/^invariant "credits conserved"/,+1d'
check link_credit_sleep_while_running link_credit fail "evaluation never frozen without a wake pending" \
  "s/pm_sleep_req := was_done;/pm_sleep_req := true;/"

# Word switch
check word_switch word_switch pass ""

# Word switch faults that must be found
check word_switch_no_taken_bits word_switch fail "entry delivered once and in order" \
  "s/TAKEN_BITS: true;/TAKEN_BITS: false;/"
check word_switch_stale_taken word_switch fail "head leaves after every selecting output took it" \
  "s/CLEAR_TAKEN_ON_WRITE: true;/CLEAR_TAKEN_ON_WRITE: false;/"
check word_switch_stall_all word_switch fail "output with room takes its waiting head" \
  "s/STALL_ALL: false;/STALL_ALL: true;/"
check word_switch_pop_unselected word_switch fail "an input that no output selects keeps its entries" \
  "s/POP_UNSELECTED: false;/POP_UNSELECTED: true;/"
check word_switch_pop_needs_take word_switch fail "head taken by every selecting output has left" \
  "s/POP_NEEDS_TAKE: false;/POP_NEEDS_TAKE: true;/"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
