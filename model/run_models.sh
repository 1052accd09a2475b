#!/usr/bin/env bash
# ============================================================================
# run_models.sh : generate, compile and check the Murphi models
# ============================================================================
#
# Usage: run_models.sh [--selftest]
#
# Without an option every model is checked at its sizes and must report no
# error within the time limit. With --selftest each model is also checked in
# a broken form, made by the sed steps below, and must then report the named
# error.

set -euo pipefail

model_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$model_dir/.." && pwd)
work=$root/build/model
threads=2
time_limit=300

mkdir -p "$work"
for tool in rumur cc; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

failures=0

# ----------------------------------------------------------------------------
# One check: name, source, expected result ("pass" or an error text)
# ----------------------------------------------------------------------------
check() {
  local name=$1 source=$2 expect=$3
  local log=$work/$name.log
  local status

  rumur --threads "$threads" --output "$work/$name.c" "$source" > "$work/$name.rumur.log" 2>&1 || {
    echo "FAIL $name: rumur rejected the model (see $work/$name.rumur.log)"
    failures=$((failures + 1))
    return
  }
  cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc.log" 2>&1 || {
    echo "FAIL $name: the verifier did not compile (see $work/$name.cc.log)"
    failures=$((failures + 1))
    return
  }

  local start=$SECONDS
  set +e
  timeout "$time_limit" "$work/$name" > "$log" 2>&1
  status=$?
  set -e
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 || true)

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: no result within $time_limit s"
    failures=$((failures + 1))
    return
  fi

  if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "pass $name: ${states:-no state count}, $seconds s"
    else
      echo "FAIL $name: $(grep -A2 'error trace for the error' "$log" | tail -1 | sed 's/^[[:space:]]*//')"
      failures=$((failures + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -q 'error(s) found' "$log" \
       && grep -P '^\t' "$log" | grep -qF "$expect"; then
      echo "pass $name: fails as it should ($expect), $seconds s"
    else
      echo "FAIL $name: expected the error \"$expect\" (see $log)"
      failures=$((failures + 1))
    fi
  fi
}

# ----------------------------------------------------------------------------
# Make a variant with sed and insist that every step changed something
# ----------------------------------------------------------------------------
variant() {
  local source=$1 target=$2
  shift 2
  cp "$source" "$target"
  local step
  for step in "$@"; do
    local before
    before=$(md5sum < "$target")
    sed -i "$step" "$target"
    if [ "$(md5sum < "$target")" = "$before" ]; then
      echo "FAIL: sed step matched nothing: $step"
      failures=$((failures + 1))
    fi
  done
}

messages=$model_dir/csu_messages.m
pipeline=$model_dir/csu_pipeline.m

# ----------------------------------------------------------------------------
# Models at their checked sizes
# ----------------------------------------------------------------------------
check messages "$messages" pass

# Two entries, no write-around: selection and the deferred half
cp "$pipeline" "$work/pipeline_entries.m"
check pipeline_entries "$work/pipeline_entries.m" pass

# One entry and one record: fetches and refills on the staging buffer
variant "$pipeline" "$work/pipeline_records.m" \
  's/^  ENTRIES  : 2;/  ENTRIES  : 1;/' \
  's/^  LIMIT    : 0; /  LIMIT    : 1; /' \
  's/^  AGE_MAX  : 1;/  AGE_MAX  : 0;/' \
  's/^  PRIO_MAX : 1;/  PRIO_MAX : 0;/'
check pipeline_records "$work/pipeline_records.m" pass

# One entry, two records and three tags: a write-around behind an older fetch
variant "$work/pipeline_records.m" "$work/pipeline_collide.m" \
  's/^  RECORDS  : 1;/  RECORDS  : 2;/' \
  's/^  TAGS     : 2;/  TAGS     : 3;/' \
  's/^  LIMIT    : 1; /  LIMIT    : 2; /'
check pipeline_collide "$work/pipeline_collide.m" pass

# Two entries and one record: selection beside write-arounds and fetches
variant "$pipeline" "$work/pipeline_mixed.m" \
  's/^  LIMIT    : 0; /  LIMIT    : 1; /'
check pipeline_mixed "$work/pipeline_mixed.m" pass

# ----------------------------------------------------------------------------
# Broken variants
# ----------------------------------------------------------------------------
if [ "${1:-}" = --selftest ]; then

  # one thread, so that the first error found is the same on every run
  threads=1

  # write-around placed in the channel only with its last beat, and the
  # fetch no longer waits for it to be sent (the original R2 fault)
  variant "$messages" "$work/broken_fetch_order.m" \
    '/^          ChannelPush(WriteAround, i);$/d' \
    's/^    thread\[t\].state := Parked;$/&\n    if save_to_record then ChannelPush(WriteAround, save_index); end;/' \
    's/^       & channel\[0\].operation = Fetch & records\[channel\[0\].index\].sent;$/       \& channel[0].operation = Fetch;/'
  check broken_fetch_order "$work/broken_fetch_order.m" \
    "fetch reached cluster memory ahead of its write-around"

  # write-around placed in the channel only with its last beat: the fetch
  # queued ahead of it waits for it forever
  variant "$messages" "$work/broken_late_write_around.m" \
    '/^          ChannelPush(WriteAround, i);$/d' \
    's/^    thread\[t\].state := Parked;$/&\n    if save_to_record then ChannelPush(WriteAround, save_index); end;/'
  check broken_late_write_around "$work/broken_late_write_around.m" \
    "deadlock"

  # the same with stray hints allowed while draining, so that no state is
  # stuck and only the liveness check can see it
  variant "$work/broken_late_write_around.m" "$work/broken_late_livelock.m" \
    's/^    OutsideRuns() & !hint_in_flight\[t\] & (lookup_pending\[t\] | !draining)$/    OutsideRuns() \& !hint_in_flight[t]/'
  check broken_late_livelock "$work/broken_late_livelock.m" \
    "liveness property"

  # refill of a waking entry whose halves are not both written (R3)
  variant "$messages" "$work/broken_half_written.m" \
    's/^       & table\[e\].first & table\[e\].second;$/;/'
  check broken_half_written "$work/broken_half_written.m" \
    "refill read a row that was not written"

  # outside blocks leave reset before the cluster logic has entered it
  variant "$messages" "$work/broken_short_reset.m" \
    's/^  outside_reset & !reset_pending$/  outside_reset/'
  check broken_short_reset "$work/broken_short_reset.m" \
    "every saved beat is in exactly one place"

  # new refills keep starting while a fetch waits at the head
  variant "$messages" "$work/broken_fetch_hold.m" \
    's/^  return !FetchWaiting();$/  return true;/'
  check broken_fetch_hold "$work/broken_fetch_hold.m" \
    "a waiting fetch is never passed by refill after refill"

  # refill on a half-written entry in the pipeline (R3)
  variant "$work/pipeline_entries.m" "$work/broken_pipeline_half.m" \
    's/^       & table\[e\].first & table\[e\].second;$/;/'
  check broken_pipeline_half "$work/broken_pipeline_half.m" \
    "refill read a row of a slot whose halves are not both written"

  # an unfinished waking entry counts as ready and its refill waits for each
  # row, so the refill holds the bank that the deferred half needs
  variant "$work/pipeline_entries.m" "$work/broken_pipeline_deadlock.m" \
    's/^       & table\[e\].first & table\[e\].second;$/;/' \
    's/^    if !table\[e\].first | !table\[e\].second | !row_written\[e\]\[r\] then$/    if !row_written[e][r] then/' \
    's/^  row_read := refill_active & !staging\[refill_row\]$/  row_read := refill_active \& !staging[refill_row] \& row_written[refill_entry][refill_row]/'
  check broken_pipeline_deadlock "$work/broken_pipeline_deadlock.m" \
    "everything drains once new work stops"

  # strict issue order and no record credit, the limit left at its reset
  # value: the write-around waits behind a fetch, the fetch for the staging
  # buffer, the engine holds that restore for its next save, and the save's
  # beat 0 waits for the write-around's spill slot
  variant "$work/pipeline_collide.m" "$work/broken_pipeline_order.m" \
    's/^        & !StagingIdle() & restore_stalled;$/        \& false;/' \
    '/^  fetch_credit := released$/{N;s/.*/  fetch_credit := false;/}' \
    's/^  !draining & value != limit$/  false/'
  check broken_pipeline_order "$work/broken_pipeline_order.m" \
    "everything drains once new work stops"

  # the same logic with the limit written low: the engine holds a fetched
  # context for a save that has no entry and no record below the limit, and
  # the refill behind it cannot read rows 2 and 3 to free its entry
  variant "$work/pipeline_records.m" "$work/broken_pipeline_limit.m" \
    's/^        & !StagingIdle() & restore_stalled;$/        \& false;/' \
    '/^  fetch_credit := released$/{N;s/.*/  fetch_credit := false;/}'
  check broken_pipeline_limit "$work/broken_pipeline_limit.m" \
    "everything drains once new work stops"

  # the record credit kept until the next allocation, also after the engine
  # has taken the fetched context's beat 0
  variant "$work/pipeline_records.m" "$work/broken_pipeline_credit.m" \
    's/^                | (fetch_credit & !to_entry & !to_record & !first_taken);$/                | (fetch_credit \& !to_entry \& !to_record);/'
  check broken_pipeline_credit "$work/broken_pipeline_credit.m" \
    "record above the limit with no fetched context waiting"

  # the write-around passes a waiting fetch with no restore stalled
  variant "$work/pipeline_collide.m" "$work/broken_pipeline_pass.m" \
    's/^        & !StagingIdle() & restore_stalled;$/        \& true;/'
  check broken_pipeline_pass "$work/broken_pipeline_pass.m" \
    "write-around passed a fetch while no restore was stalled"

  # the granted winner stays a candidate until it is freed
  variant "$work/pipeline_entries.m" "$work/broken_pipeline_reselect.m" \
    '/^    table\[e\].refilling := true;$/d'
  check broken_pipeline_reselect "$work/broken_pipeline_reselect.m" \
    "entry granted a second refill while its first is running"

  # the same without its direct check: the refill count must see it
  variant "$work/broken_pipeline_reselect.m" "$work/broken_pipeline_starved.m" \
    '/^      error "entry granted a second refill while its first is running";$/d'
  check broken_pipeline_starved "$work/broken_pipeline_starved.m" \
    "the deferred half waits for fewer refills than there are entries"

  # a hint match outlives the free of its entry
  variant "$work/pipeline_entries.m" "$work/broken_pipeline_wake.m" \
    's/^    if entry_match\[c\] & !(freed & freed_entry = c) then$/    if entry_match[c] then/'
  check broken_pipeline_wake "$work/broken_pipeline_wake.m" \
    "free entries hold nothing"

  # a refill granted while a save half is still writing
  variant "$work/pipeline_entries.m" "$work/broken_pipeline_bank.m" \
    's/^  grant_refill := bank_free & RefillReady();$/  grant_refill := (!refill_active | freed) \& RefillReady();/'
  check broken_pipeline_bank "$work/broken_pipeline_bank.m" \
    "bank double-booked"
fi

if [ "$failures" -ne 0 ]; then
  echo "model checks: $failures failed"
  exit 1
fi
echo "model checks: all passed"
