#!/usr/bin/env bash
# Usage: scripts/unit_benches.sh BUILD_DIR [BENCH PLUSARGS...]
# With one argument every unit bench runs; otherwise only BENCH, with the
# plusargs given (a bad input, for example fuse +corrupt). LANES (4 or 8)
# sets the lane count, UNIT_JOBS the number of benches built at once.
set -u
cd "$(dirname "$0")/.."
build=$1
shift
mkdir -p "$build"

lanes=${LANES:-4}
parallel=${UNIT_JOBS:-4}
if [ "$lanes" != 4 ] && [ "$lanes" != 8 ]; then
  echo "unit benches: LANES must be 4 or 8, not $lanes"
  exit 1
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/sg13g2_slgcp_1.v"

# VECTORS
vectors() {
  case $1 in
    align) python3 tb/unit/align_gen.py --out "$build/align_vectors" > /dev/null ;;
    c1)    python3 tb/unit/c1_gen.py --out "$build/c1_vectors.hex" > /dev/null ;;
    c2)    python3 tb/unit/c2_gen.py "$build/c2_vectors" > /dev/null ;;
    *)     true ;;
  esac
}

default_plusargs() {
  case $1 in
    align) echo "+vectors=$build/align_vectors" ;;
    c1)    echo "+vectors=$build/c1_vectors.hex" ;;
    c2)    echo "+vectors=$build/c2_vectors" ;;
    fuse)  echo "+seed=1" ;;
    crossing) echo "+seed=1" ;;
    *)     echo "" ;;
  esac
}

# core_reset_wrap and core_reset_register are further runs of the
# core_reset_sequence bench, with +wrap or +register on every run.
source_of() {
  case $1 in
    core_reset_wrap|core_reset_register) echo core_reset_sequence ;;
    *)               echo "$1" ;;
  esac
}

own_plusargs() {
  case $1 in
    core_reset_wrap)     echo "+wrap" ;;
    core_reset_register) echo "+register" ;;
    *)               echo "" ;;
  esac
}

# The aligner and C2 have no lane count of their own.
lane_option() {
  case $1 in
    align|c2) echo "" ;;
    *)        echo "-GLANES=$lanes" ;;
  esac
}

# A run passes with exit status 0, a line that says it passed and no line
# that reports a failure or an error. The C++ is compiled without
# optimisation, which halves the builds, and no run takes more than seconds.
run_bench() {
  local bench=$1
  shift
  local log=$build/$bench.log
  local source
  source=$(source_of "$bench")
  local start=$SECONDS
  if ! vectors "$bench"; then
    echo "unit $bench: FAIL (vectors not written)"
    return 1
  fi
  if ! verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      $(lane_option "$bench") --top-module "${source}_tb" --Mdir "$build/$bench" -y rtl $models \
      "tb/unit/${source}_tb.sv" > "$build/$bench.build.log" 2>&1; then
    echo "unit $bench: FAIL (build, see $build/$bench.build.log)"
    return 1
  fi
  local status=0
  timeout 300 "$build/$bench/V${source}_tb" $(own_plusargs "$bench") "$@" > "$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && grep -q -i -E "pass(ed)?\b" "$log" \
      && ! grep -q -E "FAIL|%Error|%Fatal" "$log"; then
    echo "unit $bench: pass, $((SECONDS - start)) s"
    return 0
  fi
  echo "unit $bench: FAIL (status $status, see $log)"
  tail -n 3 "$log" | sed 's/^/    /'
  return 1
}

if [ $# -gt 0 ]; then
  run_bench "$@"
  exit $?
fi

# Every bench runs in the background into a result file of its own, the
# largest build first, and the results are printed in a fixed order.
benches="top_smoke set_config status_sequence core_reset_sequence core_reset_wrap core_reset_register control crossing c1 c2 fuse align"
for bench in $benches; do
  while [ "$(jobs -r | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
  rm -f "$build/$bench.result"
  ( run_bench "$bench" $(default_plusargs "$bench") > "$build/$bench.result" 2>&1 ) &
done
wait

failed=0
for bench in align fuse c1 c2 control crossing top_smoke set_config status_sequence core_reset_sequence core_reset_wrap core_reset_register; do
  if [ -s "$build/$bench.result" ]; then
    cat "$build/$bench.result"
  else
    echo "unit $bench: FAIL (no result)"
  fi
  grep -q "^unit $bench: pass" "$build/$bench.result" 2>/dev/null || failed=$((failed + 1))
done
echo "unit benches at $lanes lanes: $failed failed"
[ "$failed" -eq 0 ]
