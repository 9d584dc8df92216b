#!/usr/bin/env bash
# Hand-off views

set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
openroad=${OPENROAD:-openroad}
out=$build/handoff
states=${HANDOFF_STATES:-tre_slice_frozen tre_slice_eco tre_top_frozen tre_top_eco}
missing=0

# Give each state's run name as RUN_<state>, for example
# RUN_tre_slice_eco=kit-eco-1; the manifest says "-" otherwise.
run_name() {
  local name=RUN_$1
  echo "${!name:--}"
}

# Copy one view and list it: source, name, stage, script, stamp, log.
# The stamp is the stage's input hash, which names the run's sources.
add() {
  local source=$1 name=$2 stage=$3 script=$4 stamp=$5 log=$6
  if [[ ! -f $source ]]; then
    echo "handoff: $source does not exist"
    missing=$((missing + 1))
    return
  fi
  cp --reflink=auto "$source" "$folder/$name"
  local hash stamp_hash=-
  hash=$(sha256sum "$folder/$name" | cut -d' ' -f1)
  if [[ -f $stamp ]]; then
    stamp_hash=$(sha256sum "$stamp" | cut -c1-16)
  fi
  printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$name" "$hash" "$run" "$stage" "$script" "$stamp_hash" "$log" >> "$folder/manifest.tsv"
  echo "handoff: $folder/$name from $source"
}

# Write the constraints of each mode from the database as the timer
# holds them.
add_sdc() {
  local level=$1 dir=$2 odb=$3 spef=$4 stamp=$5
  shift 5
  for mode in func shift; do
    local sdc=$folder/${level}_$mode.sdc.new
    if [[ ! -f $odb || ! -f $spef ]]; then
      echo "handoff: $odb or $spef does not exist"
      missing=$((missing + 1))
      continue
    fi
    env "$@" DESIGN=$level BUILD_DIR=$folder/logs ODB=$odb SPEF=$spef MODE=$mode SDC_OUT=$sdc \
      "$openroad" -no_init -exit scripts/handoff_sdc.tcl > "$folder/logs/sdc_$mode.log" 2>&1 \
      || { echo "handoff: write_sdc failed, see $folder/logs/sdc_$mode.log"; missing=$((missing + 1)); continue; }
    add "$sdc" "${level}_$mode.sdc" "handoff sdc from $(basename "$odb")" scripts/handoff_sdc.tcl "$stamp" "$folder/logs/sdc_$mode.log"
    rm -f "$sdc"
  done
}

for state in $states; do
  level=${state%_*}
  kind=${state##*_}
  folder=$out/$state
  run=$(run_name "$state")
  rm -rf "$folder"
  mkdir -p "$folder/logs"
  printf 'file\tsha256\trun\tstage\tscript\tstamp\tlog\n' > "$folder/manifest.tsv"
  echo "handoff: $state"

  case $state in
    tre_slice_frozen)
      dir=$build/tre_slice
      add "$dir/final.gds" tre_slice.gds "tre_slice gds" scripts/gds.py "$dir/gds.sha" "$dir/logs/gds.log"
      add "$dir/views/tre_slice.v" tre_slice.v "tre_slice views" flow/views.tcl "$dir/views.sha" "$dir/logs/views_SS.log"
      for corner in SS TT FF; do
        add "$dir/final.spef" "tre_slice_$corner.spef" "tre_slice final, the kit's one rule set" flow/final.tcl "$dir/final.sha" "$dir/logs/final.log"
      done
      views=$dir/views
      views_stamp=$dir/views.sha
      add_sdc tre_slice "$dir" "$dir/final.odb" "$dir/final.spef" "$dir/final.sha"
      ;;
    tre_slice_eco)
      dir=$build/tre_slice_eco
      add "$dir/final.gds" tre_slice.gds "tre_slice kit ECO gds" scripts/gds.py "$dir/gds.sha" "$dir/logs/gds.log"
      add "$dir/views/tre_slice.v" tre_slice.v "tre_slice kit ECO views" flow/views.tcl "$dir/views.sha" "$dir/logs/views_SS.log"
      for corner in SS TT FF; do
        add "$dir/final_$corner.spef" "tre_slice_$corner.spef" "tre_slice kit ECO, the release's rules" flow/eco_kit/eco.tcl "$dir/eco.sha" "$dir/logs/eco.log"
      done
      views=$dir/views
      views_stamp=$dir/views.sha
      add_sdc tre_slice "$dir" "$dir/final.odb" "$dir/final_SS.spef" "$dir/eco.sha"
      ;;
    tre_top_frozen)
      dir=$build/tre_top
      add "$dir/final.gds" tre_top.gds "tre_top gds" scripts/gds.py "$dir/gds.sha" "$dir/logs/gds.log"
      add "$dir/final.v" tre_top.v "tre_top eco" flow/top/eco.tcl "$dir/eco.sha" "$dir/logs/eco.log"
      for corner in SS TT FF; do
        add "$dir/final.spef" "tre_top_$corner.spef" "tre_top eco, the kit's one rule set" flow/top/eco.tcl "$dir/eco.sha" "$dir/logs/eco.log"
      done
      add_sdc tre_top "$dir" "$dir/final.odb" "$dir/final.spef" "$dir/eco.sha" \
        SLICE_LEF=$build/tre_slice/views/tre_slice.lef SLICE_LIB=$build/tre_slice/views/tre_slice_ss.lib
      ;;
    tre_top_eco)
      dir=$build/tre_top_eco
      add "$dir/final.gds" tre_top.gds "tre_top kit ECO gds" scripts/gds.py "$dir/gds.sha" "$dir/logs/gds.log"
      add "$dir/final.v" tre_top.v "tre_top kit ECO" flow/eco_kit/eco.tcl "$dir/eco.sha" "$dir/logs/eco.log"
      for corner in SS TT FF; do
        add "$dir/final_$corner.spef" "tre_top_$corner.spef" "tre_top kit ECO, the release's rules" flow/eco_kit/eco.tcl "$dir/eco.sha" "$dir/logs/eco.log"
      done
      add_sdc tre_top "$dir" "$dir/final.odb" "$dir/final_SS.spef" "$dir/eco.sha" \
        SLICE_LEF=$build/tre_slice_eco/views/tre_slice.lef SLICE_LIB=$build/tre_slice_eco/views/tre_slice_ss.lib
      ;;
    *)
      echo "handoff: no state $state"
      exit 1
      ;;
  esac

  # add the slice's abstract and timing views
  if [[ $level == tre_slice ]]; then
    add "$views/tre_slice.lef" tre_slice.lef "$level $kind views" flow/views.tcl "$views_stamp" "$dir/logs/views_SS.log"
    for corner in ss tt ff; do
      add "$views/tre_slice_$corner.lib" "tre_slice_$corner.lib" "$level $kind views" flow/views.tcl "$views_stamp" \
        "$dir/logs/views_${corner^^}.log"
    done
  fi
  echo "handoff: $folder/manifest.tsv lists $(($(wc -l < "$folder/manifest.tsv") - 1)) files"
done

if ((missing)); then
  echo "handoff: FAIL, $missing views missing"
  exit 1
fi
echo "handoff: PASS, $states"
