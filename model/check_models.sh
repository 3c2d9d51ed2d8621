#!/bin/sh
# Link protocol model checks

set -eu

model_dir=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-2}
time_limit=${MODEL_TIME_LIMIT:-300}
failures=0

if ! command -v rumur >/dev/null 2>&1; then
  echo "model: error: rumur not found (install the apt package rumur)"
  exit 1
fi
mkdir -p "$out"

# Run one model: name, source, expected result, then sed edits for a variant
# An expected result of "pass" needs a clean run with states explored. Any
# other text is an error that the variant must report, which shows that the
# check can fail.
check() {
  name=$1
  source=$2
  expect=$3
  shift 3
  echo "model $name: preparing"

  # Build the variant and refuse an edit that no longer matches
  if [ $# -gt 0 ]; then
    sed "$@" "$model_dir/$source" > "$out/$name.m"
    if cmp -s "$out/$name.m" "$model_dir/$source"; then
      echo "model $name: FAIL (variant edit matches nothing in $source)"
      failures=$((failures + 1))
      return
    fi
  else
    cp "$model_dir/$source" "$out/$name.m"
  fi

  # Generate and compile the verifier
  if ! rumur --quiet --threads "$threads" --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1; then
    echo "model $name: FAIL (rumur could not generate the verifier, see $out/$name.rumur.log)"
    failures=$((failures + 1))
    return
  fi
  if ! ${CC:-cc} -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "model $name: FAIL (verifier did not compile, see $out/$name.cc.log)"
    failures=$((failures + 1))
    return
  fi

  # Run the verifier
  echo "model $name: checking"
  status=0
  start=$(date +%s)
  timeout "$time_limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)
  found=$(grep -m 1 -A 2 'error trace for the error' "$out/$name.log" | sed -n '3s/^[[:space:]]*//p')
  if [ -z "$found" ]; then
    found=$(grep -m 1 'violated' "$out/$name.log" | sed -e 's/^[[:space:]]*//' -e 's/:$//')
  fi

  if [ "$status" -eq 124 ]; then
    echo "model $name: FAIL (ran past $time_limit s)"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log" && [ "${states:-0}" -gt 0 ]; then
      echo "model $name: pass ($states states, $seconds s)"
    else
      echo "model $name: FAIL (${found:-no result, see $out/$name.log})"
      failures=$((failures + 1))
    fi
  else
    case "$found" in
      *"$expect"*)
        echo "model $name: pass, expected error found ($found, $states states)" ;;
      *)
        echo "model $name: FAIL (expected \"$expect\", got \"${found:-no error}\")"
        failures=$((failures + 1)) ;;
    esac
  fi
}

# Check the rules
check link_messages link_messages.m pass
check link_messages_wide link_messages.m pass \
  -e 's/^  FAULTS: 1;/  FAULTS: 2;/' -e 's/^  CHANNEL: 2;/  CHANNEL: 3;/'
check tx_pipeline tx_pipeline.m pass

# Show that each check can fail on a broken rule
check link_no_refresh link_messages.m 'deadlock' \
  -e 's/^  REFRESH: true;/  REFRESH: false;/'
check link_no_trim link_messages.m 'replay of a frame that is not outstanding' \
  -e 's/^    if seq_sub(replay_seq, first) > outstanding() then/    if false then/'
check link_accept_ahead link_messages.m 'delivered twice or out of order' \
  -e 's/^  elsif distance = 0 then/  elsif distance < HALF then/'
check pipeline_no_trim tx_pipeline.m 'T1 replays a frame that is not outstanding' \
  -e 's/^      if seq_sub(replay_seq, first) > seq_sub(next_seq, first) then/      if false then/'
check pipeline_room_bypass tx_pipeline.m 'window: outstanding frames within the replay depth' \
  -e 's/^  elsif payload & start_outstanding < DEPTH/  elsif payload \& start_outstanding <= DEPTH/'
check pipeline_no_replay tx_pipeline.m 'progress: the transmitter empties' \
  -e 's/^      start_replay(first);/      progress := progress;/' \
  -e 's/^    start_replay((acked_seq + 1) % SEQ_MOD);/    progress := progress;/'

# Show that the collisions are reached
check cover_nak_in_replay link_messages.m 'cover NAK during a replay' \
  -e 's/^  if frame.kind = NAK then/  if frame.kind = NAK \& replay_active then error "cover NAK during a replay"; endif;\n&/'
check cover_ack_trims_replay link_messages.m 'cover ACK trims a replay' \
  -e 's/^    if seq_sub(replay_seq, first) > outstanding() then/&\n      error "cover ACK trims a replay";/'
check cover_duplicate link_messages.m 'cover duplicate after a fault' \
  -e 's/^    ack_now := true;/&\n    if faults = 0 then error "cover duplicate after a fault"; endif;/'
check cover_nak_beside_new tx_pipeline.m 'cover NAK beside a new frame' \
  -e 's/^    if event = NAK then/&\n      if issue.kind = NEW then error "cover NAK beside a new frame"; endif;/'
check cover_freed_in_flight tx_pipeline.m 'cover freed frame in flight' \
  -e 's/^  out_valid := t3.kind = NEW | t3.kind = REPLAY;/&\n  if t3.kind = REPLAY then if seq_sub(t3.seq, (acked_seq + 1) % SEQ_MOD) >= start_outstanding then error "cover freed frame in flight"; endif; endif;/'

if [ "$failures" -ne 0 ]; then
  echo "model: $failures check(s) failed"
  exit 1
fi
echo "model: all checks passed"
