#!/usr/bin/env bash
# ===========================================================================
# catch_faults.sh : every own check fails on a planted fault
# ===========================================================================

set -uo pipefail

# Inputs of the stage, from checks.mk
out=$1
stage=${FAULT_STAGE:?}
channel_db=${FAULT_CHANNEL_DB:?}
top_db=${FAULT_TOP_DB:?}
layer=${FAULT_LAYER:?}
top_layer=${FAULT_TOP_LAYER:?}
flow_report=${FAULT_FLOW_REPORT:?}
chains=${FAULT_CHAINS:?}
netlist=${FAULT_NETLIST:?}
clock_db=${FAULT_CLOCK_CHANNEL_DB:?}
top_clock_db=${FAULT_CLOCK_TOP_DB:?}
abstracts=${FAULT_ABSTRACTS:?}
if [ "$stage" = route ]; then
  channel_spef=${FAULT_CHANNEL_SPEF:?}
  top_spef=${FAULT_TOP_SPEF:?}
  top_netlist=${FAULT_TOP_NETLIST:?}
fi
mkdir -p "$out"

threads=${CHECK_THREADS:-2}
caught=0
missed=0
unrun=0

# Run a check on a planted input. It must exit with the given status (1
# for a failed item, 2 for a check that cannot run) and print the line
# that names the fault, and that line must not appear for the input as
# built. Arguments: fault, status, line pattern, command.
baseline=/dev/null
expect() {
  local fault=$1 wanted=$2 line=$3
  shift 3
  "$@" > "$out/$fault.log" 2>&1
  local status=$?
  local found
  found=$(grep -m1 -E "$line" "$out/$fault.log")
  if grep -q -E "$line" "$baseline"; then
    echo "MISSED  $fault: '$line' already shows on the input as built ($baseline)"
    missed=$((missed + 1))
  elif [ $status -eq "$wanted" ] && [ -n "$found" ]; then
    echo "CAUGHT  $fault: $found"
    caught=$((caught + 1))
  else
    echo "MISSED  $fault: exit $status, no line matching '$line' in $out/$fault.log"
    missed=$((missed + 1))
  fi
}

expect_failure() {
  local fault=$1
  shift
  expect "$fault" 1 "$@"
}

not_run() {
  echo "NOT RUN $1: $2"
  unrun=$((unrun + 1))
}

# Plant a fault in a database copy. Arguments: fault, input, output.
plant() {
  if [ ! -f "$2" ]; then
    not_run "$1" "$2 is not built"
    return 1
  fi
  if ! openroad -python -exit -threads "$threads" scripts/faults/plant_fault.py "$1" "$2" "$3" \
      > "$out/$1.plant.log" 2>&1; then
    tail -n 5 "$out/$1.plant.log"
    echo "MISSED  $1: the fault could not be planted"
    missed=$((missed + 1))
    return 1
  fi
  grep -h "^plant_fault" "$out/$1.plant.log" | grep -v wrote
}

# Plant a fault in one net of a level's SPEF at both corners. Arguments:
# fault, net, SPEF pattern, output pattern.
plant_spef() {
  local corner
  for corner in ss ff; do
    if [ ! -f "${3//\{corner\}/$corner}" ]; then
      not_run "$1" "${3//\{corner\}/$corner} is not built"
      return 1
    fi
    if ! python3 scripts/faults/plant_spef_fault.py "$1" "$2" "${3//\{corner\}/$corner}" \
        "${4//\{corner\}/$corner}" > "$out/$1_$corner.plant.log" 2>&1; then
      tail -n 5 "$out/$1_$corner.plant.log"
      echo "MISSED  $1: the fault could not be planted"
      missed=$((missed + 1))
      return 1
    fi
  done
  cat "$out/$1_ss.plant.log"
}

flow_report_option=()
[ "$stage" = place ] && flow_report_option=(--flow-report "$flow_report")

targets() {
  openroad -python -exit -threads "$threads" scripts/check_targets.py --level tdma_channel --db "$1" \
    --stage "$stage" --flow-top-layer "$layer" "${flow_report_option[@]}" "${@:2}"
}

top_targets() {
  openroad -python -exit -threads "$threads" scripts/check_targets.py --level tdma --db "$1" \
    --stage "$stage" --flow-top-layer "$top_layer"
}

echo "catch_faults: $stage stage, partition $channel_db, top $top_db"

# ---------------------------------------------------------------------------
# Floorplan and scan targets
# ---------------------------------------------------------------------------

if [ "$stage" = place ]; then
  crowded="^FAIL +utilization +projected to routing +(5[0-9]|[6-9][0-9])\\."
else
  crowded="^FAIL +utilization +core at route +(5[0-9]|[6-9][0-9])\\."
fi

if [ -f "$channel_db" ]; then
  baseline=$out/as_built.log
  targets "$channel_db" > "$baseline" 2>&1
fi

for entry in \
    "turned_macro|^FAIL +orientation +staging 0 and 1 " \
    "moved_pin|^FAIL +pins +spw_\* " \
    "unchained_flop|^FAIL +chains +every flop on one chain " \
    "crowded_core|$crowded" \
    "cell_in_halo|^FAIL +keep-outs +halo u_staging.g_bank\[0\]" \
    "high_layer|^FAIL +layers +signal layers in database " \
    "long_partition|^FAIL +outline +partition near square "; do
  fault=${entry%%|*}
  plant "$fault" "$channel_db" "$out/$fault.odb" || continue
  expect_failure "$fault" "${entry#*|}" targets "$out/$fault.odb"
done

# Wrong settings of the flow, with the database as built
if [ -f "$channel_db" ]; then
  expect_failure flow_layer "^FAIL +layers +flow top layer " \
    openroad -python -exit -threads "$threads" scripts/check_targets.py --level tdma_channel --db "$channel_db" \
    --stage "$stage" --flow-top-layer M7 "${flow_report_option[@]}"
  expect_failure flow_chains "^FAIL +chains +flow chain count " targets "$channel_db" --flow-chains 7
fi

# The top's outline: a partition moved east, a die too wide, and no rows
# left for the write port buffers
if [ -f "$top_db" ]; then
  baseline=$out/top_as_built.log
  top_targets "$top_db" > "$baseline" 2>&1
  for entry in \
      "wide_channel|^FAIL +outline +channels " \
      "wide_die|^FAIL +outline +die aspect " \
      "lost_band|^FAIL +outline +north band "; do
    fault=${entry%%|*}
    plant "$fault" "$top_db" "$out/$fault.odb" || continue
    expect_failure "$fault" "${entry#*|}" top_targets "$out/$fault.odb"
  done
else
  not_run wide_channel "$top_db is not built"
  not_run wide_die "$top_db is not built"
  not_run lost_band "$top_db is not built"
fi

# ---------------------------------------------------------------------------
# Placement gate of the flow
# ---------------------------------------------------------------------------

# The gate is the flow's own, and each of its four rules is shown to fail
# on a copy: a constraint on a port that does not exist, the write port
# left without output delays, a cell cut from its supply, a turned macro.
# It judges placed databases only.
gate() {
  env FLOW_DESIGN=tdma_channel FLOW_OUT="$out" FLOW_TOP_LAYER="$layer" FLOW_THREADS="$threads" \
    FLOW_SDC="$1" FLOW_INPUT="$2" FLOW_MACRO_PLAN=flow/channel_macros.cfg "${@:3}"
}

if [ "$stage" = place ] && [ -f "$channel_db" ]; then
  mkdir -p "$out/gate_sdc"
  cp constraints/tdma_channel.shared.sdc "$out/gate_sdc/"
  { cat constraints/tdma_channel.func.sdc; echo "set_input_delay 0 -clock clk [get_ports no_such_port]"; } \
    > "$out/gate_sdc/unmatched.sdc"
  grep -v -e "spw" -e "write_outputs" constraints/tdma_channel.func.sdc > "$out/gate_sdc/unconstrained.sdc"
  baseline=/dev/null
  expect_failure gate_unmatched "a constraint matches nothing" \
    gate "$out/gate_sdc/unmatched.sdc" "$channel_db" openroad -no_init -exit flow/check.tcl
  expect_failure gate_unconstrained "check: FAIL check_setup" \
    gate "$out/gate_sdc/unconstrained.sdc" "$channel_db" openroad -no_init -exit flow/check.tcl
  if plant loose_supply "$channel_db" "$out/loose_supply.odb"; then
    expect_failure gate_loose_supply "check: FAIL .*supply pins" \
      gate constraints/tdma_channel.func.sdc "$out/loose_supply.odb" openroad -no_init -exit flow/check.tcl
  fi
  if [ -f "$out/turned_macro.odb" ]; then
    expect_failure gate_turned_macro "macros: FAIL .*planned" \
      gate constraints/tdma_channel.func.sdc "$out/turned_macro.odb" openroad -python -exit flow/macros.py check
  fi
fi

# ---------------------------------------------------------------------------
# Scan flush and Vt share
# ---------------------------------------------------------------------------

# The chain record stays as stitched, so chain 3 comes out one bit early.
baseline=/dev/null
if [ -f "$out/unchained_flop.odb" ]; then
  expect_failure scan_flush_short_chain "^FAIL +flush +chain 3 " \
    python3 scripts/scan_flush.py --level tdma_channel --db "$out/unchained_flop.odb" --chains "$chains" \
    --out "$out/scan_flush"
else
  not_run scan_flush_short_chain "no database with chain 3 cut"
fi

# The top is not needed to see the partition's share fail, so the check is
# given a top that does not exist and must still print the partition's line.
if plant slvt_swap "$channel_db" "$out/slvt_swap.odb"; then
  openroad -python -exit -threads "$threads" scripts/check_slvt.py --channel-db "$out/slvt_swap.odb" \
    --top-db "$out/no_top.odb" > "$out/slvt_swap.log" 2>&1
  found=$(grep -m1 -E "^FAIL +slvt +tdma_channel " "$out/slvt_swap.log")
  if [ -n "$found" ]; then
    echo "CAUGHT  slvt_swap: $found"
    caught=$((caught + 1))
  else
    echo "MISSED  slvt_swap: no failing partition line in $out/slvt_swap.log"
    missed=$((missed + 1))
  fi
fi

# ---------------------------------------------------------------------------
# Four-state simulation
# ---------------------------------------------------------------------------

# The final netlist is scanned, so its chains are flushed after the idle
# cycles and the scan outputs judged too.
xprop_chains=()
[ "$stage" = route ] && xprop_chains=(--chains "$chains")
if [ -f "$netlist" ]; then
  python3 scripts/faults/plant_netlist_fault.py spw_valid_q_reg "$netlist" "$out/unreset_valid.v"
  expect_failure unreset_valid "^FAIL +reset +spw_valid " \
    python3 scripts/xprop_sim.py --level tdma_channel --netlist "$out/unreset_valid.v" "${xprop_chains[@]}" \
    --out "$out/xprop"
else
  not_run unreset_valid "$netlist is not built"
fi

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Placed trees: twenty buffers planted ahead of the partition's tree.
# Routed trees: the partition's clock root net made slow in its SPEF, and
# then left without parasitics, which must stop the check.
if [ ! -f "$top_clock_db" ]; then
  not_run slow_clock "$top_clock_db is not built"
elif [ "$stage" = place ]; then
  if plant slow_clock "$clock_db" "$out/slow_clock.odb"; then
    expect_failure slow_clock "^FAIL +SS +skew " \
      python3 scripts/check_clock.py --channel-db "$out/slow_clock.odb" --top-db "$top_clock_db" \
      --abstracts "$abstracts" --out "$out/clock"
  fi
else
  clock() {
    python3 scripts/check_clock.py --channel-db "$clock_db" --top-db "$top_clock_db" --abstracts "$abstracts" \
      --channel-spef "$1" --top-spef "$top_spef" --out "$out/clock"
  }
  if plant_spef slow_wire clk "$channel_spef" "$out/slow_wire_{corner}.spef"; then
    expect_failure slow_clock_wire "^FAIL +SS +skew " clock "$out/slow_wire_{corner}.spef"
  fi
  if plant_spef bare_net clk "$channel_spef" "$out/bare_net_{corner}.spef"; then
    expect bare_clock_net 2 "clock nets lack parasitics" clock "$out/bare_net_{corner}.spef"
  fi
fi

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------

# The functional clock at 400 ps, which puts the worst setup path at the
# fast corner at least 100 ps short. The slow corner and smaller misses
# can already fail as built.
mkdir -p "$out/tight_clock"
sed -e 's/-period 1000 /-period 400 /' constraints/tdma.func.sdc > "$out/tight_clock/tdma.func.sdc"
cp constraints/tdma.shift.sdc constraints/tdma.shared.sdc "$out/tight_clock/"

if [ "$stage" = place ]; then
  flat() {
    python3 scripts/flat_timing.py --channel-db "$channel_db" --top-db "$top_db" --abstracts "$abstracts" "$@"
  }
else
  flat() {
    python3 scripts/flat_timing.py --channel-netlist "${netlist}" --channel-spef "$channel_spef" \
      --top-netlist "$top_netlist" --top-spef "$top_spef" --modes func "$@"
  }
fi

if [ ! -f "$top_db" ] || [ ! -f "$channel_db" ]; then
  not_run tight_clock "$top_db is not built"
else
  baseline=$out/flat_timing_as_built.log
  flat --out "$out/flat_timing_as_built" > "$baseline" 2>&1
  expect_failure tight_clock "^FAIL +slack +setup func FF +worst -[0-9]{3,}\\." \
    flat --constraints "$out/tight_clock" --out "$out/flat_timing"
  if [ "$stage" = route ] && [ -f "$out/bare_net_ss.spef" ]; then
    expect_failure bare_partition_net "^FAIL +parasitics +SS " \
      python3 scripts/flat_timing.py --channel-netlist "$netlist" --channel-spef "$out/bare_net_{corner}.spef" \
      --top-netlist "$top_netlist" --top-spef "$top_spef" --modes func --out "$out/flat_timing_bare"
  fi
fi

# The proof of the functional-mode scan exceptions, on a flop function that
# lets SI through with SE low and on the shift mode's SDC, which holds
# scan_en free
scan_liberty=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
baseline=$out/scan_false_path_as_built.log
python3 scripts/check_scan_false_path.py --liberty "$scan_liberty" --sdc constraints/tdma.func.sdc > "$baseline" 2>&1
expect_failure scan_false_path_flop "^FAIL +flop +SI ignored with SE low " \
  python3 scripts/check_scan_false_path.py --liberty "$scan_liberty" --sdc constraints/tdma.func.sdc \
  --next-state "(!D * !SE) + (!SI * !SE) + (SE * !SI)"
expect_failure scan_false_path_premise "^FAIL +premise +scan_en held at 0 " \
  python3 scripts/check_scan_false_path.py --liberty "$scan_liberty" --sdc constraints/tdma.shift.sdc

# The sign-off power sources: one point of the table moved off its
# crossing, and a configuration that does not include the table
power_report=$(dirname "$top_db")/reports/power_sources.toml
if [ ! -f "$power_report" ]; then
  not_run power_source_moved "$power_report is not built"
else
  baseline=$out/power_sources_as_built.log
  python3 scripts/check_power_sources.py --report "$power_report" --table signoff/tdma_power.toml \
    --config signoff/tdma.toml > "$baseline" 2>&1
  mkdir -p "$out/power"
  awk '!moved && /"M9", /{sub(/, [0-9.]+\]/, ", 1.000]"); moved=1} {print}' \
    signoff/tdma_power.toml > "$out/power/tdma_power.toml"
  expect_failure power_source_moved "^FAIL +VDD sources differ" \
    python3 scripts/check_power_sources.py --report "$power_report" --table "$out/power/tdma_power.toml" \
    --config signoff/tdma.toml
  sed -e 's|, "signoff/tdma_power.toml"||' signoff/tdma.toml > "$out/power/tdma.toml"
  expect_failure power_table_not_included "does not include signoff/tdma_power.toml" \
    python3 scripts/check_power_sources.py --report "$power_report" --table signoff/tdma_power.toml \
    --config "$out/power/tdma.toml"
fi

echo "catch_faults: $caught caught, $missed missed, $unrun not run"
[ $missed -eq 0 ] && [ $unrun -eq 0 ]
