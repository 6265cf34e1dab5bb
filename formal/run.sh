#!/usr/bin/env bash
# Carry mask proof run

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

# Run one task and keep its exit code
run_task() {
  local task=$1
  local started=$SECONDS
  local code=0
  echo "formal: running $task"
  (cd "$formal_dir" && sby -f --prefix "$build/carry_mask" carry_mask.sby "$task") > "$build/$task.log" 2>&1 || code=$?
  grep -E 'summary:|DONE' "$build/$task.log" | sed 's/^SBY [0-9:]* //' || true
  echo "formal: $task ended with code $code after $((SECONDS - started)) s"
  return $code
}

failed=0

# Prove the properties by induction
code=0
run_task prove || code=$?
if [ "$code" != 0 ]; then
  echo "formal: FAIL, prove did not pass"
  failed=1
fi

# Prove the two properties alone by PDR
code=0
run_task pdr || code=$?
if [ "$code" != 0 ]; then
  echo "formal: FAIL, pdr did not pass"
  failed=1
fi

# Reach a partial take and a mask read
code=0
run_task cover || code=$?
if [ "$code" != 0 ]; then
  echo "formal: FAIL, cover did not reach every statement"
  failed=1
fi

# Expect the proof to fail on the bad extractor
code=0
run_task bad || code=$?
if [ "$code" != 2 ]; then
  echo "formal: FAIL, bad did not end FAIL"
  failed=1
fi

# Expect a mask read on the bad extractor
code=0
run_task bad_read || code=$?
if [ "$code" != 2 ] || ! grep -q 'failed assertion .*mask_clean' "$build/bad_read.log"; then
  echo "formal: FAIL, bad_read did not hit mask_clean"
  failed=1
fi

if [ "$failed" != 0 ]; then
  echo "formal: FAILED"
  exit 1
fi
echo "formal: PASSED, proof holds and the bad extractor fails"
