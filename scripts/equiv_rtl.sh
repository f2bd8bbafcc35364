#!/usr/bin/env bash
# ===========================================================================
# equiv_rtl.sh : sequential equivalence of the top's RTL with an earlier commit
# ===========================================================================
# Usage: scripts/equiv_rtl.sh <commit> [work folder]
#
# Elaborates the top at <commit> (gold) and in the working tree (gate) with
# Yosys, the partitions as black boxes and assertions left out, flattens
# both, matches signals by name (equiv_make) and proves the matched pairs
# with equiv_simple -seq 2 and equiv_induct -seq 2. It is meant for
# restructurings that keep every register of the top and its behaviour on
# every cycle. Registers that exist on one side only (for example a new
# copy of a flop) are not matched and are proven through their loads.
#
# equiv_induct needs a model of every cell, so with cells left unproven by
# equiv_simple it stops on the partitions' black boxes; the count that
# equiv_simple left is then shown and the script fails.
#
# With EQUIV_MUX_UNDEF=1, an undefined value from a select out of range
# takes the other input of its mux on both sides (opt_expr -mux_undef), as
# synthesis does. That is needed against a commit whose RTL reads out of
# range under the language standard, for example the completion arbiter
# before commit e36925f, whose signed 3-bit index left slots 4 to 7
# undefined. The verdict line then names that reading.
#
# Exit status 0 only when Yosys finished and reported every equivalence
# cell proven; anything else (an elaboration error, a time-out, an
# unproven cell or a summary line that is missing) fails.
set -euo pipefail

commit="${1:?usage: scripts/equiv_rtl.sh <commit> [work folder]}"
work="${2:-build/checks/equiv_rtl}"
limit="${EQUIV_TIMEOUT:-3600}"
lib_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM"

rm -rf "$work"
mkdir -p "$work/gold"
for file in $(git ls-tree --name-only "$commit" rtl/ | grep '\.sv$'); do
  git show "$commit:$file" > "$work/gold/$(basename "$file")"
done

gold_files="$work/gold/tdma_pkg.sv $(ls "$work"/gold/*.sv | grep -v '/tdma_pkg.sv$' | tr '\n' ' ')"
gate_files="rtl/tdma_pkg.sv $(ls rtl/*.sv | grep -v '/tdma_pkg.sv$' | tr '\n' ' ')"
reading="the language standard's reading"
undef_step=""
if [ "${EQUIV_MUX_UNDEF:-0}" = 1 ]; then
  reading="synthesis's reading of undefined selects (opt_expr -mux_undef)"
  undef_step="opt_expr -mux_undef"
fi
libs="read_liberty -lib $lib_dir/fakeregfile_128x64.lib
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"

cat > "$work/equiv.ys" <<EOF
$libs
read_slang --ignore-assertions --blackboxed-module tdma_channel --top tdma $gold_files
hierarchy -top tdma
proc; $undef_step
flatten; memory; opt_clean
rename tdma gold
design -stash gold
$libs
read_slang --ignore-assertions --blackboxed-module tdma_channel --top tdma $gate_files
hierarchy -top tdma
proc; $undef_step
flatten; memory; opt_clean
rename tdma gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_status
equiv_induct -seq 2
equiv_status
EOF

status=0
timeout "$limit" yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  grep -m 5 -i 'error' "$work/equiv.log" || true
  grep -E 'Of those cells|Found [0-9]+ unproven' "$work/equiv.log" | tail -n 2 || true
  echo "equiv_rtl: FAIL, Yosys ended with status $status (124 is the $limit s time-out), see $work/equiv.log"
  exit 1
fi
summary=$(grep -E 'Of those cells [0-9]+ are proven and [0-9]+ are unproven' "$work/equiv.log" | tail -n 1 || true)
if [ -z "$summary" ]; then
  echo "equiv_rtl: FAIL, no equiv_status summary in $work/equiv.log"
  exit 1
fi
proven=$(sed -E 's/.*Of those cells ([0-9]+) are proven and ([0-9]+) are unproven.*/\1/' <<< "$summary")
unproven=$(sed -E 's/.*Of those cells ([0-9]+) are proven and ([0-9]+) are unproven.*/\2/' <<< "$summary")
if [ "$unproven" -ne 0 ] || [ "$proven" -eq 0 ]; then
  grep 'Unproven \$equiv' "$work/equiv.log" | head -n 10 || true
  echo "equiv_rtl: FAIL, $proven proven and $unproven unproven against $commit, with $reading"
  exit 1
fi
echo "equiv_rtl: PASS, all $proven equivalence cells proven against $commit, with $reading"
