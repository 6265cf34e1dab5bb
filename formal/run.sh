#!/usr/bin/env bash
# Formal proof run

set -euo pipefail

formal_dir=$(cd "$(dirname "$0")" && pwd)
root_dir=$(dirname "$formal_dir")

# Make the build folder
build=${1:-build/formal}
case $build in
  /*) ;;
  *) build=$root_dir/$build ;;
esac
mkdir -p "$build"
build=$(cd "$build" && pwd)
echo "formal: build folder $build"

# Write the bad extractor
# Dropping the data slots of rule_rwd lets a header follow an RWD header in one beat.
mkdir -p "$build/bad"
sed "s/rule_rwd\[s\] = .*;/rule_rwd[s] = 1'b1;/" "$root_dir/rtl/fup_extractor.v" > "$build/bad/fup_extractor.v"
changed=$(diff "$root_dir/rtl/fup_extractor.v" "$build/bad/fup_extractor.v" | grep -c '^>' || true)
if [ "$changed" != 1 ]; then
  echo "formal: FAIL, the bad extractor differs in $changed lines instead of 1"
  exit 1
fi
echo "formal: wrote $build/bad/fup_extractor.v with rule_rwd always true"
export FUP_BAD_EXTRACTOR=$build/bad/fup_extractor.v

# Run one task of a proof and keep its exit code
run_task() {
  local proof=$1
  local task=$2
  local log=$build/${proof}_$task.log
  local started=$SECONDS
  local code=0
  echo "formal: running $proof $task"
  (cd "$formal_dir" && sby -f --prefix "$build/$proof" "$proof.sby" "$task") > "$log" 2>&1 || code=$?
  grep -E 'summary:|DONE' "$log" | sed 's/^SBY [0-9:]* //' || true
  echo "formal: $proof $task ended with code $code after $((SECONDS - started)) s"
  return $code
}

failed=0

# Prove the properties by induction
code=0
run_task carry_mask prove || code=$?
if [ "$code" != 0 ]; then
  echo "formal: FAIL, prove did not pass"
  failed=1
fi

# Prove the two properties alone by PDR
code=0
run_task carry_mask pdr || code=$?
if [ "$code" != 0 ]; then
  echo "formal: FAIL, pdr did not pass"
  failed=1
fi

# Reach a partial take and a mask read
code=0
run_task carry_mask cover || code=$?
if [ "$code" != 0 ]; then
  echo "formal: FAIL, cover did not reach every statement"
  failed=1
fi

# Expect the proof to fail on the bad extractor
code=0
run_task carry_mask bad || code=$?
if [ "$code" != 2 ]; then
  echo "formal: FAIL, bad did not end FAIL"
  failed=1
fi

# Expect a mask read on the bad extractor
code=0
run_task carry_mask bad_read || code=$?
if [ "$code" != 2 ] || ! grep -q 'failed assertion .*mask_clean' "$build/carry_mask_bad_read.log"; then
  echo "formal: FAIL, bad_read did not hit mask_clean"
  failed=1
fi

# Prove by PDR that the last data slot of a write is always carried
code=0
run_task carry_mask last_data || code=$?
if [ "$code" != 0 ]; then
  echo "formal: FAIL, last_data did not pass"
  failed=1
fi

# Expect a last data slot in its header's window on the bad extractor
code=0
run_task carry_mask last_data_bad || code=$?
if [ "$code" != 2 ] || ! grep -q 'failed assertion .*last_data_carried' "$build/carry_mask_last_data_bad.log"; then
  echo "formal: FAIL, last_data_bad did not hit last_data_carried"
  failed=1
fi

# Prove the command entry miter by induction
code=0
run_task cmd_entry prove || code=$?
if [ "$code" != 0 ]; then
  echo "formal: FAIL, cmd_entry prove did not pass"
  failed=1
fi

# Prove the port checks alone by PDR
code=0
run_task cmd_entry pdr || code=$?
if [ "$code" != 0 ]; then
  echo "formal: FAIL, cmd_entry pdr did not pass"
  failed=1
fi

# Reach a split entry and a later line drain
code=0
run_task cmd_entry cover || code=$?
if [ "$code" != 0 ]; then
  echo "formal: FAIL, cmd_entry cover did not reach every statement"
  failed=1
fi

# Write the bad burst builder
# Draining every command lets the entry of a read reach drain_entry.
sed "s/wire read_drain = read_valid & read_line;/wire read_drain = read_valid;/" "$root_dir/rtl/fup_burst.v" > "$build/bad/fup_burst.v"
changed=$(diff "$root_dir/rtl/fup_burst.v" "$build/bad/fup_burst.v" | grep -c '^>' || true)
if [ "$changed" != 1 ]; then
  echo "formal: FAIL, the bad burst builder differs in $changed lines instead of 1"
  exit 1
fi
echo "formal: wrote $build/bad/fup_burst.v with read_drain on every command"
export FUP_BAD_BURST=$build/bad/fup_burst.v

# Expect a drain entry mismatch on the bad burst builder
code=0
run_task cmd_entry bad || code=$?
if [ "$code" != 2 ] || ! grep -q 'failed assertion .*same_drain_entry' "$build/cmd_entry_bad.log"; then
  echo "formal: FAIL, cmd_entry bad did not hit same_drain_entry"
  failed=1
fi

if [ "$failed" != 0 ]; then
  echo "formal: FAILED"
  exit 1
fi
echo "formal: PASSED, the carry mask and command entry proofs hold and both bad inputs fail"
