#!/bin/sh
# OCC and clk_cfg switch simulation on the final netlist, without delays and with SDF at SS and FF
set -eu

repo=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:?usage: run.sh FINAL_NETLIST}
build=${BUILD_DIR:-$repo/build/verify/occ_final}
runs=${RUNS:-64}
jobs=${JOBS:-2}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell

# Outputs of verify/occ/final_sdf.tcl, one session per corner
for corner in slow fast; do
  for file in cells_$corner.txt latency_$corner.txt sinks_$corner.txt prach_$corner.sdf.gz; do
    if [ ! -s "$build/$file" ]; then
      echo "FAIL: no $build/$file"
      exit 1
    fi
  done
done
if [ ! -s "$netlist" ]; then
  echo "FAIL: no netlist $netlist"
  exit 1
fi
rm -f "$build"/run_*.log "$build"/*.vvp

# Cut
# KEEP_CUT=1 simulates the cut netlist and SDF already in the build folder,
# for example a hand-edited copy.
if [ "${KEEP_CUT:-0}" = 1 ]; then
  echo "cut: kept from $build"
else
  python3 "$repo/verify/occ/cut_netlist.py" --netlist "$netlist" \
    --cells "$build/cells_slow.txt" "$build/cells_fast.txt" \
    --sdf "$build/prach_slow.sdf.gz" "$build/prach_fast.sdf.gz" --out "$build"
fi

# Duty-cycle distortion at the clock sinks from static timing
# A clean clock leaves each sink with a high phase of half its period plus its
# fall latency less its rise latency, late at SS and early at FF as the SDF
# passes below take them.
for corner in slow fast; do
  case $corner in
    slow) column=5; name=SS ;;
    fast) column=4; name=FF ;;
  esac
  if ! summary=$(awk -v column=$column -v corner=$name '
    BEGIN { half["clk_core"] = 452.1; half["clk_rx"] = 620.6; half["clk_cfg"] = 4000; half["scan_clk"] = 5000 }
    NF != 7 || !($2 in half) { print "FAIL: unparsed line " FNR ": " $0; bad = 1; next }
    {
      kind = $1 ~ /^u_(occ_core|occ_rx|switch_cfg)[._]/ ? "control " $3 : $3
      key = $2 "," kind
      skew = $(column + 2) - $column
      if (!(key in count) || skew < low[key]) low[key] = skew
      if (!(key in count) || skew > high[key]) high[key] = skew
      count[key]++
    }
    END {
      for (key in count) {
        split(key, part, ",")
        printf "%s duty cycle at %d %s clock pins on %s: high %.2f to %.2f ps, low %.2f to %.2f ps (half period %s ps)\n",
               corner, count[key], part[2], part[1], half[part[1]] + low[key], half[part[1]] + high[key],
               half[part[1]] - high[key], half[part[1]] - low[key], half[part[1]]
      }
      if (!("clk_core,flop" in count) || !("clk_rx,flop" in count) || !("clk_cfg,flop" in count)) {
        print "FAIL: no flop clock pins of some clock"
        bad = 1
      }
      exit bad
    }' "$build/sinks_$corner.txt"); then
    echo "$summary"
    echo "FAIL: $build/sinks_$corner.txt"
    exit 1
  fi
  echo "$summary" | sort
done

# The zero-delay pass runs the same bench and cut with no SDF, so a clean
# pulse is exactly half a period and every phase is held to that. The SDF
# passes hold each phase to the clean pulse at its output.
status=0
for corner in zero slow fast; do
  # SS runs on the late delays of its SDF, FF on the early ones.
  case $corner in
    zero) select=typ; name=zero-delay ;;
    slow) select=max; column=6; name=SS ;;
    fast) select=min; column=5; name=FF ;;
  esac

  # Compile
  if ! iverilog -g2012 -gspecify -ginterconnect -T$select -s occ_tb -o "$build/occ_tb_$corner.vvp" \
      "$repo/verify/occ/occ_tb.sv" \
      "$repo/verify/occ/clock_monitor.sv" \
      "$build/prach_occ_cut.v" \
      "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
      "$stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
      "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
      "$stdcell/asap7sc7p5t_AO_RVT_TT_201020.v" \
      "$stdcell/asap7sc7p5t_OA_RVT_TT_201020.v" > "$build/compile_$corner.log" 2>&1; then
    grep -v "ifnone with an edge-sensitive path\|Timing checks are not supported" "$build/compile_$corner.log" || true
    echo "FAIL: compile at $name"
    exit 1
  fi

  # Latency of each output from static timing, per source clock and edge
  # Without delays the bench expects every output edge in the time step of its
  # source edge.
  if [ "$corner" = zero ]; then
    timing=+zero_delay
    latency=
  else
    timing="-sdf-warn +sdf=$build/prach_$corner.cut.sdf"
    latency=$(awk -v column=$column '
      $1 == "u_occ_core.u_clk_join.u_cell/Y" { output = "core" }
      $1 == "u_occ_rx.u_clk_join.u_cell/Y" { output = "rx" }
      $1 == "u_switch_cfg.u_clk_join.u_cell/Y" { output = "cfg" }
      $1 ~ /u_clk_join.u_cell\/Y$/ && $3 == $4 {
        source = $2 == "scan_clk" ? "scan" : "func"
        printf "+%s_%s_%s=%s\n", output, source, $4, $column
      }' "$build/latency_$corner.txt")
    if [ "$(echo "$latency" | wc -l)" -ne 12 ]; then
      echo "FAIL: $build/latency_$corner.txt does not give both edges of both clocks at the three outputs"
      exit 1
    fi
    echo "$name latency (ps):" $latency

    # Phases at the clock gate outputs from static timing
    # Icarus takes only the unconditional delay of each gate's falling arc, so
    # the phases there are given as static timing has them.
    awk -v column=$column -v corner=$name '
      BEGIN { half["clk_core"] = 452.1; half["clk_rx"] = 620.6; half["clk_cfg"] = 4000; half["scan_clk"] = 5000 }
      $1 ~ /_gate.u_cell\/GCLK$/ && $3 == $4 { latency[$1 " " $2 " " $4] = $column; pins[$1 " " $2] = 1 }
      END {
        for (key in pins) {
          split(key, part, " ")
          skew = latency[key " fall"] - latency[key " rise"]
          printf "%s static timing %s on %s: high %.2f ps, low %.2f ps\n", corner, part[1], part[2],
                 half[part[2]] + skew, half[part[2]] - skew
        }
      }' "$build/latency_$corner.txt" | sort
  fi

  # Runs
  # Each run has its own seed for the clk_core and clk_rx phases and the
  # protocol gaps, and the clk_cfg phase steps through one 8 ns period.
  run=0
  while [ "$run" -lt "$runs" ]; do
    phase=$(awk -v run="$run" -v runs="$runs" 'BEGIN { printf "%.2f", 8000 * run / runs }')
    trace=
    if [ "$run" -eq 0 ] && [ "$corner" != zero ]; then trace=+trace; fi
    vvp -n "$build/occ_tb_$corner.vvp" $timing $latency $trace \
      +seed=$((run + 1)) +cfg_phase="$phase" > "$build/run_${corner}_$run.log" 2>&1 &
    run=$((run + 1))
    if [ $((run % jobs)) -eq 0 ]; then wait; fi
  done
  wait

  # SDF annotation
  if grep -h "SDF ERROR\|SDF WARNING" "$build"/run_${corner}_*.log | sort | uniq -c | sort -rn | head -5 | grep .; then
    echo "FAIL: SDF annotation at $name"
    status=1
  fi

  # Summary
  cat "$build"/run_${corner}_*.log | awk -v runs="$runs" -v corner="$name" '
    function keep_min(array, name, value) {
      if (!(name in array) || value < array[name]) array[name] = value
    }
    function keep_max(array, name, value) {
      if (!(name in array) || value > array[name]) array[name] = value
    }
    function span(low, high) {
      return low == high ? low : low "-" high
    }
    /^RUN / {
      split($5, field, "=")
      keep_min(phase, "min", field[2] + 0)
      keep_max(phase, "max", field[2] + 0)
      if (($7 == "sdf=none") != (corner == "zero-delay")) wrong_timing++
    }
    /^ERROR / {
      errors++
      if (errors <= 10) print corner, $0
    }
    /^RESULT / {
      name = $2
      if (!(name in results)) order[++clocks] = name
      results[name]++
      for (i = 3; i <= NF; i++) {
        split($i, pair, "=")
        value[pair[1]] = pair[2]
      }
      clock_errors[name] += value["errors"]
      scan[name] += value["scan"]
      pairs[name] += value["pairs"]
      empty[name] += value["empty"]
      keep_min(high, name, value["min_high"] + 0)
      keep_min(low, name, value["min_low"] + 0)
      limit_high[name] = value["limit_high"]
      limit_low[name] = value["limit_low"]
      keep_max(offset, name, value["offset"] + 0)
      keep_max(stop_tail, name, value["stop_tail"] + 0)
      keep_max(restart, name, value["restart"] + 0)
      if (value["pairs"] > 0) {
        split(value["pair_edge"], edges, "[.][.]")
        split(value["spacing"], spacing, "[.][.]")
        keep_min(edge_min, name, edges[1] + 0)
        keep_max(edge_max, name, edges[2] + 0)
        keep_min(spacing_min, name, spacing[1] + 0)
        keep_max(spacing_max, name, spacing[2] + 0)
      }
    }
    END {
      failed = (errors > 0 || clocks != 3 || wrong_timing > 0)
      if (wrong_timing > 0) print corner, "FAIL:", wrong_timing, "runs with the wrong delays"
      for (c = 1; c <= clocks; c++) {
        name = order[c]
        status = "PASS"
        if (results[name] != runs || clock_errors[name] > 0) {
          status = "FAIL"
          failed = 1
        }
        # Each run has three captures with the enable of an OCC set and four
        # with it clear, three for the other OCC and one before test mode ends.
        if (name != "clk_cfg" && (pairs[name] != 3 * runs || empty[name] != 4 * runs)) {
          status = "FAIL"
          failed = 1
        }
        if (name in edge_min) {
          detail = sprintf("pairs %d (first pulse on edge %s after scan_en fall, %s ps apart)  empty captures %d",
                           pairs[name], span(edge_min[name], edge_max[name]),
                           span(spacing_min[name], spacing_max[name]), empty[name])
        } else if (name == "clk_cfg") {
          detail = sprintf("clk_cfg phase %.2f-%.2f ps", phase["min"], phase["max"])
        } else {
          detail = sprintf("pairs %d  empty captures %d", pairs[name], empty[name])
        }
        printf "%s %-8s %s  runs %d  %s  scan pulses %d  stops after %d edges, restarts on edge %d  shortest high %.2f ps (limit %s), low %.2f ps (limit %s)  largest offset %.2f ps",
               corner, name, status, results[name], detail, scan[name], stop_tail[name], restart[name],
               high[name], limit_high[name], low[name], limit_low[name], offset[name]
        if (clock_errors[name] > 0) printf "  errors %d", clock_errors[name]
        printf "\n"
      }
      if (clocks != 3 || results[order[1]] != runs) print corner, "FAIL: some runs did not finish, see the logs in build"
      exit failed
    }' || status=1
done

exit $status
