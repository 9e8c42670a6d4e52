#!/bin/sh
# Formal checks of the surviving mutants and of the counters of releases 1.2 and 1.3
set -eu

repo=$(cd "$(dirname "$0")/../.." && pwd)
proofs=$repo/verify/proofs
build=${BUILD_DIR:-$repo/build/verify/proofs}
rtl=${RTL_DIR:-rtl}
only=${1:-}
mkdir -p "$build"
cd "$repo"

status=0

# Run one proof: its .sby with the listed files appended, then the verdict
prove() {
  name=$1
  shift
  if [ -n "$only" ] && [ "$only" != "$name" ]; then
    return 0
  fi
  work=$build/$name
  rm -rf "$work" "$work.sby"
  {
    cat "$proofs/$name.sby"
    echo
    echo "[files]"
    for file in "$@"; do
      echo "$file"
    done
  } > "$work.sby"
  sby -f -d "$work" "$work.sby" > "$build/$name.log" 2>&1 || true
  verdict=$(cat "$work/status" 2>/dev/null || echo "ERROR")
  case $verdict in
    PASS*) echo "PASS  $name" ;;
    *) echo "FAIL  $name: $verdict (see $build/$name.log)"; status=1 ;;
  esac
}

# Correlator, scaled_valid without its reset
python3 "$proofs/mutate.py" "$rtl/prach_correlator.sv" "$build/prach_correlator_mutant.sv" \
  --module prach_correlator_mutant \
  --old "scaled_valid <= 1'b0;" \
  --new "scaled_valid <= word_valid;"
prove correlator_reset \
  "$repo/$rtl/prach_cmul_conj.sv" \
  "$repo/$rtl/prach_correlator.sv" \
  "$build/prach_correlator_mutant.sv" \
  "$proofs/correlator_reset.sv"

# Detector pending buffer, free test in accept_first
prove detector_pending \
  "$proofs/macros.sv" \
  "$repo/$rtl/prach_sram_profile.sv" \
  "$repo/$rtl/prach_detector_power.sv" \
  "$repo/$rtl/prach_detector_plan.sv" \
  "$repo/$rtl/prach_detector_tracker.sv" \
  "$repo/$rtl/prach_detector_pending.sv" \
  "$repo/$rtl/prach_detector.sv" \
  "$proofs/detector_pending.sv"

# Counters of releases 1.2 and 1.3, run only when named. COUNTER_RTL lists the
# two register blocks, by default the patched copy that make fixes-source writes.
if [ "$only" = counters ]; then
  counter_rtl=""
  for file in ${COUNTER_RTL:-build/fixes/rtl/prach_rx_regs.sv build/fixes/rtl/prach_core_regs.sv}; do
    case $file in
      /*) counter_rtl="$counter_rtl $file" ;;
      *) counter_rtl="$counter_rtl $repo/$file" ;;
    esac
  done
  prove counters $counter_rtl "$proofs/counters.sv"
fi

exit $status
