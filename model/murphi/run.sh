#!/usr/bin/env bash
# usage: model/murphi/run.sh [--faults | --counterexamples]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MURPHI_OUT:-$root/build/murphi}
threads=2
mode=${1:-}

case "$mode" in
  ""|--faults|--counterexamples) ;;
  *) echo "usage: $0 [--faults | --counterexamples]" >&2; exit 2 ;;
esac

if ! command -v rumur >/dev/null; then
  apt-get install -y rumur >/dev/null 2>&1 \
    || { apt-get update >/dev/null && apt-get install -y rumur >/dev/null; } \
    || { echo "rumur is not installed and could not be installed" >&2; exit 1; }
fi

# check one model, leaving the log beside the binary
check() {
  local model=$1 work=$2
  local name log start elapsed status explored
  name=$(basename "$model" .m)
  log=$work/$name.log
  mkdir -p "$work"
  rumur --threads "$threads" --deadlock-detection stuttering \
    --output "$work/$name.c" "$model" >"$work/$name.rumur" 2>&1 \
    || { cat "$work/$name.rumur" >&2; return 2; }
  cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread || return 2
  start=$(date +%s)
  "$work/$name" >"$log" 2>&1 && status=0 || status=$?
  elapsed=$(( $(date +%s) - start ))
  explored=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 || true)
  if [[ $status -eq 0 ]] && grep -q 'No error found' "$log"; then
    echo "$name: pass, ${explored:-no state count}, ${elapsed} s"
    return 0
  fi
  echo "$name: error, ${explored:-no state count}, ${elapsed} s"
  grep -A2 'error trace for' "$log" | sed -n 3p | sed 's/^[[:space:]]*/  /' || true
  grep -E 'liveness property .* violated' "$log" | sed 's/^[[:space:]]*/  /' || true
  grep -E 'not hit' "$log" | sed 's/^[[:space:]]*/  /' || true
  return 1
}

# apply each patch to a copy of the models and expect the checker to fail
expect_failures() {
  local dir=$1 failed=0 patch name tree target
  shopt -s nullglob
  local patches=("$here/$dir"/*.patch)
  if [[ ${#patches[@]} -eq 0 ]]; then
    echo "no patches in $dir" >&2
    return 1
  fi
  for patch in "${patches[@]}"; do
    name=$(basename "$patch" .patch)
    tree=$out/$dir/$name
    rm -rf "$tree"
    mkdir -p "$tree/model/murphi"
    cp "$here"/*.m "$tree/model/murphi/"
    if ! patch -s -p1 -d "$tree" <"$patch"; then
      echo "$name: does not apply"
      failed=1
      continue
    fi
    target=$(grep -m1 '^+++ ' "$patch" | awk '{print $2}' | sed 's|^b/||')
    if check "$tree/$target" "$tree/build" >"$tree/result" 2>&1; then
      echo "$name: not caught"
      sed 's/^/  /' "$tree/result"
      failed=1
    elif grep -qsE 'error trace for|liveness property .* violated' \
        "$tree/build/$(basename "$target" .m).log"; then
      echo "$name: caught"
      sed 's/^/  /' "$tree/result"
    else
      echo "$name: failed without a counterexample"
      sed 's/^/  /' "$tree/result"
      failed=1
    fi
  done
  return $failed
}

case "$mode" in
  --faults) expect_failures faults ;;
  --counterexamples) expect_failures counterexamples ;;
  *)
    failed=0
    for model in "$here"/page_messages.m "$here"/page_pipeline.m; do
      check "$model" "$out" || failed=1
    done
    exit $failed
    ;;
esac
