#!/usr/bin/env bash
# usage: run.sh SOURCES [WORK]
# SOURCES holds the patched rtl/, tb/, models/, tests/cases and design.json.
set -uo pipefail

root=$(cd "${1:?usage: run.sh SOURCES [WORK]}" && pwd) || exit 2
work=${2:-build/drop_clear_mutants}


# The simulator command takes TOP FILELIST SECONDS PLUSARGS. Each run uses
# two threads, so three side by side take six cores.
simulate=${SIMULATE:-tools/simulate.sh}
jobs=${JOBS:-3}
seconds=600

# DESIGN FILES
design_files() {
  python3 -c '
import json, sys
design = json.load(open(sys.argv[1] + "/design.json"))
print(*design["files"], *design["bench"]["files"], sep="\n")' "$1"
}

# clk_smp period of the design unless PERIOD_NS is set
period=${PERIOD_NS:-$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1] + "/design.json"))
print(next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_smp"))' "$root")}
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1] + "/design.json"))["bench"]["top"])' "$root")

# Each mutant names the file it edits and the runs that must catch it.
# RUNS in the environment replaces every mutant's list.
mutants=(${MUTANTS:-tests/cases/drop_clear_*.sed})
header() {
  sed -n "s/^# $2: *//p" "$1"
}

# Copies the sources into WORK/NAME and writes the file list with the
# memory and cell models first.
make_copy() {
  local name=$1
  local copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$root/tb" "$root/models" "$root/design.json" "$copy/"
  {
    ls "$copy"/models/*.sv "$copy"/tb/cells/*.sv
    design_files "$root" | sed "s|^|$copy/|"
  } > "$copy/files.f"
}

# Runs each bench run of the copy and prints its verdict. The status is 0
# when every run passed, 1 when one failed, 2 when one gave no verdict.
run_bench() {
  local copy=$1
  shift
  local run
  for run in "$@"; do
    "$simulate" "$top" "$copy/files.f" "$seconds" +test="$run" +cases="$root/tests/cases" +period_ns="$period" \
      > "$copy/$run.log" 2>&1 &
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
  done
  wait
  local status=0
  for run in "$@"; do
    if grep -q '^BENCH PASS' "$copy/$run.log"; then
      echo "  $run: pass"
    elif grep -q '^BENCH FAIL' "$copy/$run.log"; then
      echo "  $run: $(grep -m1 '^BENCH FAIL' "$copy/$run.log")"
      [ $status -eq 0 ] && status=1
    else
      echo "  $run: no verdict, see $copy/$run.log"
      status=2
    fi
  done
  return $status
}

# CLEAN SOURCES
all_runs=()
for mutant in "${mutants[@]}"; do
  for run in ${RUNS:-$(header "$mutant" runs)}; do
    [[ " ${all_runs[*]} " == *" $run "* ]] || all_runs+=("$run")
  done
done
make_copy clean
run_bench "$work/clean" "${all_runs[@]}"
case $? in
  0) echo "CLEAN PASS" ;;
  *) echo "CLEAN FAIL"; exit 1 ;;
esac

# MUTANTS
missed=0
for mutant in "${mutants[@]}"; do
  name=$(basename "$mutant" .sed)
  file=$(header "$mutant" file)
  make_copy "$name"
  sed -i -f "$mutant" "$work/$name/$file"
  if ! diff -u "$root/$file" "$work/$name/$file" > "$work/$name/mutant.diff"; then
    grep '^[-+][^-+]' "$work/$name/mutant.diff" | sed 's/^/  /'
  else
    echo "ERROR $name: the edit changed nothing in $file"
    missed=$((missed + 1))
    continue
  fi
  run_bench "$work/$name" ${RUNS:-$(header "$mutant" runs)}
  case $? in
    0) echo "SURVIVED $name"; missed=$((missed + 1)) ;;
    1) echo "CAUGHT $name" ;;
    *) echo "ERROR $name"; missed=$((missed + 1)) ;;
  esac
done
exit $((missed > 0))
