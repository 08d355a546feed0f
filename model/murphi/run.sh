#!/bin/sh
# ============================================================================
# run.sh
# Build and check the Murphi models
# ============================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=$(cd "$here/../.." && pwd)/build/model
mkdir -p "$build"
status=0

# ----------------------------------------------------------------------------
# Copy a model into the build area with the named rules turned off
# ----------------------------------------------------------------------------
prepare() {
  model=$1
  name=$2
  shift 2
  cp "$here/$model.m" "$build/$name.m"
  for rule in "$@"; do
    sed -i "s/^\(  $rule *: \)true;/\1false;/" "$build/$name.m"
    if ! grep -q "^  $rule *: false;" "$build/$name.m"; then
      echo "FAIL  $name: no rule $rule in $model.m"
      status=1
    fi
  done
}

# ----------------------------------------------------------------------------
# Generate, compile and run one model. The expectation is either pass or the
# message that the counterexample must report.
# ----------------------------------------------------------------------------
check() {
  name=$1
  expect=$2

  if ! rumur --threads 4 --deadlock-detection stuck "$build/$name.m" \
       --output "$build/$name.c" > "$build/$name.rumur.log" 2>&1; then
    echo "FAIL  $name: rumur, see $build/$name.rumur.log"
    status=1
    return
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "FAIL  $name: cc"
    status=1
    return
  fi

  start=$(date +%s)
  timeout 300 "$build/$name" > "$build/$name.log" 2>&1
  result=$?
  seconds=$(( $(date +%s) - start ))
  explored=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log")

  if [ $result -eq 124 ]; then
    echo "FAIL  $name: over five minutes"
    status=1
  elif [ "$expect" = pass ]; then
    if [ $result -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
      echo "PASS  $name: $explored, ${seconds} s"
    else
      echo "FAIL  $name: see $build/$name.log"
      status=1
    fi
  elif [ $result -ne 0 ] && grep -q "$expect" "$build/$name.log"; then
    echo "FOUND $name: $expect ($explored, ${seconds} s)"
  else
    echo "FAIL  $name: expected \"$expect\", see $build/$name.log"
    status=1
  fi
}

# ----------------------------------------------------------------------------
# Models as specified
# ----------------------------------------------------------------------------
prepare messages messages
check messages pass

prepare pipeline pipeline
check pipeline pass

# ----------------------------------------------------------------------------
# Each rule off must give its counterexample
# ----------------------------------------------------------------------------
prepare messages messages_no_stale_guard MISS_STALE_GUARD FILL_ORDER
check messages_no_stale_guard 'invariant "valid line holds every snooped store" failed'

prepare messages messages_no_parity_match SNOOP_PARITY_MATCH
check messages_no_parity_match 'invariant "valid line holds every snooped store" failed'

prepare messages messages_no_record_version RECORD_VERSION
check messages_no_record_version 'liveness property "work finishes" violated'

prepare pipeline pipeline_no_stale_on_snoop STALE_ON_SNOOP
check pipeline_no_stale_on_snoop 'stitch on a micro-TLB entry filled before a store'

prepare pipeline pipeline_fill_wins STALE_WINS_FILL
check pipeline_fill_wins 'stitch on a micro-TLB entry filled before a store'

prepare pipeline pipeline_free_at_issue COMMIT_AT_STAGE5
check pipeline_free_at_issue 'redirect trace missing, repeated or out of order'

prepare pipeline pipeline_issue_to_head ISSUE_TO_OLDEST
check pipeline_issue_to_head 'first window of a redirect committed twice'

prepare pipeline pipeline_miss_kept MISS_RELEASE_ON_DROP
check pipeline_miss_kept 'invariant "outstanding miss has its record or fill in flight" failed'

prepare pipeline pipeline_restart_pulse RESTART_HELD
check pipeline_restart_pulse 'invariant "restart wait has its cut in flight" failed'

prepare pipeline pipeline_no_epoch FILL_EPOCH
check pipeline_no_epoch 'invariant "no wait on a micro-TLB entry already filled" failed'

prepare pipeline pipeline_record_no_start RECORD_OPENS_TRACE
check pipeline_record_no_start 'redirect trace missing, repeated or out of order'

exit $status
