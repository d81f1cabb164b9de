#!/bin/bash
# Builds the selector case twice in Verilator with the flags of sign-off's gatesim, once as they
# are and once with -fno-dfg added, runs both, and prints both results. Exits 0 only when the
# fault reproduces: the default build fails and the -fno-dfg build passes.
# Usage: run.sh [WORK_DIR]   (default: a new folder under $TMPDIR, removed afterwards)
set -u
case_dir=$(cd "$(dirname "$0")" && pwd)
if [ $# -ge 1 ]; then
  work=$1
  mkdir -p "$work"
else
  work=$(mktemp -d "${TMPDIR:-/tmp}/verilator_dfg.XXXXXX")
  trap 'rm -rf "$work"' EXIT
fi
case "$work/" in
  "$case_dir"/*) echo "run.sh: the work folder must be outside the case folder" >&2; exit 2 ;;
esac

# The flags of gatesim's build command, with the case's top and sources
flags=(--timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
       -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench
       --top-module sel_tb -o bench --x-initial unique --x-assign unique --output-groups 4
       --output-split-cfuncs 1000)

echo "$(verilator --version)"
declare -A result
for variant in default no-dfg; do
  extra=()
  [ "$variant" = no-dfg ] && extra=(-fno-dfg)
  dir="$work/$variant"
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! verilator "${flags[@]}" "${extra[@]}" --Mdir "$dir/obj" "$case_dir/sel.v" "$case_dir/sel_tb.sv" \
       > "$dir/build.log" 2>&1 \
     || ! make -s -C "$dir/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$dir/build.log" 2>&1; then
    result[$variant]="BUILD ERROR (see $dir/build.log)"
  else
    (cd "$dir" && ./obj/bench +verilator+seed+1 +verilator+rand+reset+2 > run.log 2>&1)
    last=$(grep '^BENCH ' "$dir/run.log" | tail -n 1)
    result[$variant]=${last:-"no result (see $dir/run.log)"}
  fi
  echo "$variant${extra:+ (${extra[*]})}: ${result[$variant]}"
done

if [[ ${result[default]} == "BENCH FAIL"* && ${result[no-dfg]} == "BENCH PASS" ]]; then
  echo "reproduced: the default build fails and the -fno-dfg build passes"
  exit 0
fi
echo "not reproduced"
exit 1
