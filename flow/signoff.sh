#!/usr/bin/env bash
# Build both revisions' views and revision B, run the sign-off command and the own scripts on
# each, and fail at the end if any of them failed, so that one run shows every miss. Called by
# make signoff once revision A's final database is built.
#
# Revision A's sign-off run comes first, so that its verdict does not wait for the ECO.
# Independent steps run side by side only where memory allows. The ECO's router takes about
# 23 GB, and a router beside a sign-off run has been killed for memory, so no sign-off run
# runs beside a router or another sign-off run, and only the own scripts (a few GB) run
# beside a sign-off run.
# Each step's elapsed time and peak memory are appended to the build folder's
# stage_times.txt.
set -u
make_quiet="${MAKE:-make} --no-print-directory"
build=$1
block=$2
times=$build/stage_times.txt
status=0
failed=""

# run one step with its time and peak memory; a failure is noted and the run goes on
step() {
  local name=$1
  shift
  if ! /usr/bin/time -a -o "$times" -f "$name %e s %M kB" "$@"; then
    status=1
    failed="$failed $name"
  fi
}
# run one step in the background, its output to a log that is shown when it ends
background() {
  local name=$1
  shift
  ( step "$name" "$@" > "$build/$name.log" 2>&1; echo "$status$failed" > "$build/$name.status" ) &
}
# wait for a background step, show its log and take over its result
collect() {
  local name=$1
  wait
  cat "$build/$name.log"
  local result
  result=$(cat "$build/$name.status" 2>/dev/null || echo "1 $name")
  if [ "${result:0:1}" != "0" ]; then
    status=1
    failed="$failed ${result:1}"
  fi
  rm -f "$build/$name.status"
}

# revision A's views, then its sign-off run beside its own scripts, then revision B's ECO,
# then its views, then its sign-off run beside its own scripts
step views $make_quiet views
background signoff-scripts $make_quiet signoff-scripts
step signoff_$block signoff run signoff/$block.toml
collect signoff-scripts
step eco $make_quiet eco
step views-eco $make_quiet views-eco
background signoff-scripts-eco $make_quiet signoff-scripts-eco
step signoff_${block}_eco signoff run signoff/${block}_eco.toml
collect signoff-scripts-eco

if [ $status -ne 0 ]; then
  echo "make signoff failed:$failed"
fi
exit $status
