#!/bin/sh
# usage: [FLAT_KIT=kit.tcl] scripts/flat_timing.sh TOP PARTITION OUT (each level a sign-off run folder or a placed .odb)
set -u
if [ $# -ne 3 ]; then
  echo "usage: scripts/flat_timing.sh TOP PARTITION OUT" >&2
  exit 1
fi
top_input=$(realpath -m "$1")
partition_input=$(realpath -m "$2")
out=$(realpath -m "$3")
[ -n "${FLAT_KIT:-}" ] && FLAT_KIT=$(realpath -m "$FLAT_KIT")
cd "$(dirname "$0")/.."
mkdir -p "$out" || exit 1
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
if [ -n "${FLAT_KIT:-}" ]; then
  if [ ! -r "$FLAT_KIT" ]; then
    echo "FAIL  flat_timing: cannot run: the kit $FLAT_KIT is missing"
    exit 1
  fi
  export FLAT_KIT
fi

# A placed database has no extracted parasitics yet, so its netlist and a placement estimate
# are written first. ASAP7 has one set of RC rules, so the estimate serves both corners.
estimate() {
  folder=$out/estimate/$2
  mkdir -p "$folder/layout" "$folder/parasitics"
  cat > "$folder/estimate.tcl" <<EOF
read_db {$1}
source flow/lib/kit.tcl
source \$platform_dir/liberty_suppressions.tcl
foreach lib [kit_liberty SS \$vt_repair] {
  read_liberty \$lib
}
set rtl rtl
set sdc_dir constraints
source flow/pse_partition/setup.tcl
foreach {lib_slow lib_fast} \$macro_libs {
  read_liberty \$lib_slow
}
read_sdc constraints/$2.func.sdc
set_propagated_clock [all_clocks]
source \$platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file {$folder/parasitics/SS.spef}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[\$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical {$folder/layout/final.v}
EOF
  echo "$2: estimating parasitics of $1 (log $folder/estimate.log)"
  openroad -no_init -exit "$folder/estimate.tcl" > "$folder/estimate.log" 2>&1 &&
    grep -q '^\*D_NET' "$folder/parasitics/SS.spef" &&
    cp "$folder/parasitics/SS.spef" "$folder/parasitics/FF.spef" || {
    echo "FAIL  flat_timing: cannot run: the estimate for $1 stopped or found no placed net (see $folder/estimate.log)"
    exit 1
  }
  run=$folder
}

level_run() {
  case $1 in
    *.odb) estimate "$1" "$2" ;;
    *) run=$1 ;;
  esac
}
level_run "$top_input" pse
top=$run
level_run "$partition_input" pse_partition
partition=$run

for file in "$top/layout/final.v" "$partition/layout/final.v" "$top/parasitics/SS.spef" "$top/parasitics/FF.spef" \
    "$partition/parasitics/SS.spef" "$partition/parasitics/FF.spef"; do
  if [ ! -r "$file" ]; then
    echo "FAIL  flat_timing: cannot run: $file is missing"
    exit 1
  fi
done

# One session for each mode and corner, four side by side
pids=
for mode in func shift; do
  for corner in slow fast; do
    spef=SS.spef
    [ $corner = fast ] && spef=FF.spef
    mkdir -p "$out/$mode/$corner"
    rm -f "$out/$mode/$corner/summary.txt"
    # A sign-off run's timing rows give the top's port-budget references (flat_timing.tcl)
    reference=
    case $top in
      "$out"/estimate/*) ;;
      *)
        reference=$top/timing/$mode/$([ $corner = fast ] && echo FF || echo SS)/sta.tsv
        if [ ! -r "$reference" ]; then
          echo "FAIL  flat_timing: cannot run: $reference is missing"
          exit 1
        fi ;;
    esac
    ${reference:+env FLAT_REFERENCE_TSV=$reference} FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out/$mode/$corner \
      FLAT_TOP_NETLIST=$top/layout/final.v FLAT_PARTITION_NETLIST=$partition/layout/final.v \
      FLAT_TOP_SPEF=$top/parasitics/$spef FLAT_PARTITION_SPEF=$partition/parasitics/$spef \
      timeout 3600 sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$out/$mode/$corner/sta.log" 2>&1 &
    pids="$pids $!"
  done
done
status=0
for pid in $pids; do
  wait "$pid" || status=1
done

for mode in func shift; do
  for corner in slow fast; do
    log=$out/$mode/$corner/sta.log
    if [ ! -s "$out/$mode/$corner/summary.txt" ]; then
      echo "FAIL  flat_timing/$mode/$corner: stopped before its summary: $(grep -m1 -i error "$log")"
      status=1
    else
      cat "$out/$mode/$corner/summary.txt"
      grep -E '^(PASS|FAIL) ' "$log"
    fi
  done
done
exit $status
