#!/usr/bin/env bash
# usage: scripts/handoff_manifest.sh FOLDER BUILD RUN NAME=SOURCE...
set -u
cd "$(dirname "$0")/.."

folder=$1
build=$2
run=$3
shift 3
pairs=("$@")

fail() {
  echo "handoff: FAIL $*" >&2
  exit 1
}

# Each file is hashed once, since several stamps name the same database.
declare -A digests
digest_of() {
  if [ -z "${digests[$1]:-}" ]; then
    digests[$1]=$(sha256sum < "$1" | cut -c1-64)
  fi
  digest=${digests[$1]}
}

# layout
gds_report=$(klayout -b -rd gds="$folder/fulda_ddc.gds" -rd lane_lef="$folder/ddc_lane.lef" -r scripts/handoff_gds.py 2>&1) \
  || fail "layout: $gds_report"

# abstract
read -r width height < <(awk '$1 == "SIZE" {print $2, $4; exit}' "$folder/fulda_ddc.lef")
[ -n "${height:-}" ] || fail "no SIZE in fulda_ddc.lef"
pins=$(awk -v width="$width" -v height="$height" '
  $1 == "PIN" { pin = $2; supply = 0; next }
  $1 == "USE" && ($2 == "POWER" || $2 == "GROUND") { supply = 1 }
  $1 == "RECT" && pin != "" {
    if (supply) side = "supply"
    else if ($5 >= height - 0.01) side = "north"
    else if ($3 <= 0.01) side = "south"
    else if ($2 <= 0.01) side = "west"
    else if ($4 >= width - 0.01) side = "east"
    else side = "inside"
    count[side]++
    pin = ""
  }
  END {
    printf "%d north, %d south, %d west, %d east, %d supply", count["north"], count["south"], count["west"], count["east"], count["supply"]
    if (count["inside"]) printf ", %d off the edges", count["inside"]
  }' "$folder/fulda_ddc.lef")
obstructions=$(awk '$1 == "OBS" { inside = 1; next } inside && $1 == "LAYER" { print $2 } inside && $1 == "END" { inside = 0 }' \
  "$folder/fulda_ddc.lef")
for layer in M1 M2 M3 M4 M5 M6 M7; do
  grep -qx "$layer" <<< "$obstructions" || fail "fulda_ddc.lef has no obstruction on $layer"
done

# The final and view stages of both levels hash their inputs into their
# stamps, so a view whose database, parasitics or lane views changed after
# it was written shows here.
stale=()
for stamp in "$build"/fulda_ddc/stamps/final "$build"/fulda_ddc/stamps/views \
    "$build"/ddc_lane/stamps/final "$build"/ddc_lane/stamps/views; do
  [ -f "$stamp" ] || fail "no $stamp"
  while read -r hash path; do
    file=$build/${path#build/}
    if [ ! -f "$file" ] || { digest_of "$file"; [ "$digest" != "$hash" ]; }; then
      stale+=("$path (${stamp#"$build"/})")
    fi
  done < <(grep -E '^[0-9a-f]{64}  build/' "$stamp")
done
[ ${#stale[@]} -eq 0 ] || fail "built from other files than the build holds now: ${stale[*]}"

# stage inputs against this checkout
declare -A recorded
for stamp in "$build"/fulda_ddc/stamps/* "$build"/ddc_lane/stamps/*; do
  case $stamp in *.done|*.new) continue ;; esac
  while read -r hash path; do
    if [ ! -f "$path" ] || { digest_of "$path"; [ "$digest" != "$hash" ]; }; then
      recorded[$path]=differs
    elif [ -z "${recorded[$path]:-}" ]; then
      recorded[$path]=same
    fi
  done < <(grep -E '^[0-9a-f]{64}  ' "$stamp" | grep -Ev '^[0-9a-f]{64}  build/')
done
differing=$(for path in "${!recorded[@]}"; do [ "${recorded[$path]}" = differs ] && echo "$path"; done | sort)

commit=$(git rev-parse HEAD) || fail "no commit"
changes=$(git status --porcelain)
if [ -z "$changes" ]; then
  tree="clean"
else
  tree="dirty, $(wc -l <<< "$changes") paths differ from the commit"
fi

{
  echo "# fulda_ddc hand-off to chip integration"
  echo "# run: $run"
  echo "# commit: $commit ($tree)"
  while read -r line; do [ -n "$line" ] && echo "#   $line"; done <<< "$changes"
  echo "# build: $build"
  echo "# written: $(date -u '+%Y-%m-%d %H:%M UTC')"
  if [ -z "$differing" ]; then
    echo "# stage inputs: all ${#recorded[@]} recorded in the build's stamps match this checkout"
  else
    echo "# stage inputs: $(wc -l <<< "$differing") of the ${#recorded[@]} recorded in the build's stamps differ from this checkout:"
    while read -r path; do echo "#   $path"; done <<< "$differing"
  fi
  echo "#"
  echo "# layout: $(head -n 1 <<< "$gds_report"), $(tail -n 1 <<< "$gds_report")."
  echo "#   The kit's fakeram_256x128 has no layout and is merged at the chip level."
  echo "# abstract: $width x $height um, pins $pins, obstructions on $(paste -sd ' ' <<< "$obstructions")"
  for lib in "$folder"/*.lib; do
    voltage=$(awk '$1 == "nom_voltage" { sub(";", "", $3); print $3; exit }' "$lib")
    temperature=$(awk '$1 == "nom_temperature" { sub(";", "", $3); print $3; exit }' "$lib")
    echo "# timing: $(basename "$lib") at $voltage V, $temperature C"
  done
  echo "# parasitics: the top has one extraction for all corners, so its three SPEF files are copies of it."
  echo "# not included, from the ASAP7 kit: the standard cells, and fakeram_256x128 (platforms/asap7/lef/fakeram_256x128.lef,"
  echo "#   platforms/asap7/lib/NLDM/fakeram_256x128.lib, typical only)"
  echo "#"
  echo "# file, source"
  for pair in "${pairs[@]}"; do
    echo "#   ${pair%%=*}  ${pair#*=}"
  done
  echo "#   fulda_ddc_floorplan.png  $build/fulda_ddc/1_floorplan.odb with the clk_core trunk"
  echo "#"
  echo "# checksums (sha256sum -c MANIFEST)"
  (cd "$folder" && for pair in "${pairs[@]}"; do sha256sum "${pair%%=*}"; done && sha256sum fulda_ddc_floorplan.png)
} > "$folder/MANIFEST.new" || fail "MANIFEST not written"
mv "$folder/MANIFEST.new" "$folder/MANIFEST"
echo "handoff: $(grep -c '^[0-9a-f]\{64\}  ' "$folder/MANIFEST") files in $folder, run $run, commit ${commit:0:12} ($tree)"
