#!/bin/bash
set -u -o pipefail

cases=${1:-tests/cases/mutants}
build=${2:-build/mutants}
parallel=${MUTANT_JOBS:-4}
run_seconds=${MUTANT_RUN_SECONDS:-120}

if [ ! -f design.json ] || [ ! -d rtl ]; then
  echo "mutants: run from the project root: scripts/mutants.sh [CASE_FOLDER] [BUILD_FOLDER]"
  exit 2
fi
if [ "$parallel" -gt 4 ]; then
  parallel=4
fi

# BENCH SOURCES AND RUNS
# The same sources and Verilator options as the bench runs of the Makefile.
sram_models=${PDK_ROOT:?is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
        "$sram_models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
        "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        tb/sg13g2_slgcp_1.v)
bench=tb/rfe_tb.sv

mapfile -t runs < <(python3 -c '
import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    print(entry)
')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ "${#runs[@]}" -eq 0 ] || [ -z "$period" ]; then
  echo "mutants: no bench runs in design.json"
  exit 2
fi

shopt -s nullglob
diffs=("$cases"/*.diff)
shopt -u nullglob
if [ "${#diffs[@]}" -eq 0 ]; then
  echo "mutants: no diff in $cases"
  exit 2
fi
for file in "${models[@]}" "$bench"; do
  if [ ! -f "$file" ]; then
    echo "mutants: $file is missing"
    exit 2
  fi
done

# ONE MUTANT
# The verdict file holds one line: pass or fail without a mutant, and
# caught, survived, patch or build with one, then the run and the reason.
judge() {
  local dir=$1
  local diff=$2
  local rtl_files
  local log
  local status

  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  if [ -n "$diff" ] && ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$dir" \
      < "$diff" > "$dir/patch.log" 2>&1; then
    echo "patch - $(grep -m 1 -i -e 'failed' -e 'malformed' -e 'garbage' "$dir/patch.log" || head -n 1 "$dir/patch.log")" > "$dir/verdict"
    return
  fi

  # The C++ is compiled without optimisation. A build takes about a minute
  # instead of four, and every run stays within a few seconds.
  rtl_files=$(ls "$dir"/rtl/*.v | sort)
  if ! verilator --binary --timing --timescale 1ns/1ps -j 1 -DFUNCTIONAL \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
      --x-initial unique --x-assign unique --top-module rfe_tb \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --Mdir "$dir/obj" "${models[@]}" $rtl_files "$bench" > "$dir/build.log" 2>&1; then
    echo "build - $(grep -m 1 '%Error' "$dir/build.log")" > "$dir/verdict"
    return
  fi

  # Every run, in order. A mutant is caught by the first run that fails,
  # hangs or crashes, so the runs after it are skipped.
  for run in "${runs[@]}"; do
    log=$dir/${run//[^A-Za-z0-9_=]/_}.log
    log=${log//=/_}
    timeout "$run_seconds" "$dir/obj/Vrfe_tb" +verilator+seed+1 $run +seed=1 +period_ns="$period" > "$log" 2>&1
    status=$?
    if [ "$status" -eq 124 ]; then
      echo "caught $run hangs past ${run_seconds} s" > "$dir/verdict"
    elif grep -q -e "BENCH FAIL" -e "^ERROR" -e "%Error" -e "ssertion failed" "$log"; then
      echo "caught $run $(grep -m 1 -e 'BENCH FAIL' -e '^ERROR' -e '%Error' -e 'ssertion failed' "$log" | cut -c 1-160)" > "$dir/verdict"
    elif [ "$status" -ne 0 ]; then
      echo "caught $run exits with $status" > "$dir/verdict"
    elif [ "$(grep -v -e '^- ' -e '^FIGURE ' -e 'warning' "$log" | tail -n 1)" != "BENCH PASS" ]; then
      echo "caught $run ends without BENCH PASS" > "$dir/verdict"
    else
      continue
    fi
    if [ -z "$diff" ]; then
      sed -i 's/^caught/fail/' "$dir/verdict"
    fi
    return
  done
  if [ -z "$diff" ]; then
    echo "pass - every run passes" > "$dir/verdict"
  else
    echo "survived - every run passes" > "$dir/verdict"
  fi
}

# BUILDS AND RUNS
# The design without a mutant is built alongside the first mutants, and its
# verdict is read first.
start=$(date +%s)
mkdir -p "$build"
names=()
judge "$build/base" "" &
for diff in "${diffs[@]}"; do
  name=$(basename "$diff" .diff)
  names+=("$name")
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
  judge "$build/mutants/$name" "$diff" &
done
wait

# VERDICT
if ! read -r baseline run reason < "$build/base/verdict" || [ "$baseline" != pass ]; then
  echo "no mutant: ${baseline:-no verdict} ${run:-} ${reason:-}"
  echo "mutants: FAIL, the design without a mutant does not pass, see $build/base"
  exit 1
fi

caught=0
bad=0
for name in "${names[@]}"; do
  if [ ! -f "$build/mutants/$name/verdict" ]; then
    echo "$name: no verdict"
    bad=$((bad + 1))
    continue
  fi
  read -r result run reason < "$build/mutants/$name/verdict"
  case $result in
    caught)
      caught=$((caught + 1))
      printf 'caught    %-28s %s: %s\n' "$name" "$run" "$reason" ;;
    survived)
      bad=$((bad + 1))
      printf 'survived  %-28s %s\n' "$name" "every run passes" ;;
    patch)
      bad=$((bad + 1))
      printf 'no patch  %-28s %s\n' "$name" "$reason" ;;
    *)
      bad=$((bad + 1))
      printf 'no build  %-28s %s\n' "$name" "$reason" ;;
  esac
done

echo "mutants: $caught of ${#names[@]} caught in $(( $(date +%s) - start )) s"
if [ "$bad" -ne 0 ]; then
  echo "mutants: FAIL"
  exit 1
fi
echo "mutants: PASS"
