#!/usr/bin/env bash
# usage: eco_prepare.sh TOP RELEASED.v RESYNTHESIZED.v CELLS.txt OUT_DIR "LIB_FILES"
set -euo pipefail
top=$1
released=$2
resynthesized=$3
cells=$4
out=$5
libs=$6
here=$(dirname "$(readlink -f "$0")")
mkdir -p "$out"

std_libs=""
macro_libs=""
for lib in $libs; do
  case $(basename "$lib") in
    asap7sc7p5t_*) std_libs="$std_libs $lib" ;;
    *) macro_libs="$macro_libs $lib" ;;
  esac
done
test -n "$std_libs" || { echo "eco_prepare: no cell library among: $libs"; exit 1; }
functional=""
blackbox=""
for lib in $std_libs; do
  functional="$functional read_liberty -ignore_miss_func $lib;"
  blackbox="$blackbox read_liberty -lib $lib;"
done
for lib in $macro_libs; do
  functional="$functional read_liberty -lib $lib;"
  blackbox="$blackbox read_liberty -lib $lib;"
done

# both netlists flattened, once with the cells' functions for the proof and
# once as cells for the import
for side in released resynthesized; do
  netlist=${!side}
  yosys -q -l "$out/${side}_flat.log" -p "$functional read_verilog $netlist; hierarchy -top $top; \
    setattr -mod -unset keep_hierarchy *; flatten -noscopeinfo -separator /; opt_clean; rename $top ${side}_top; \
    write_rtlil -selected $out/${side}.il"
  yosys -q -l "$out/${side}_json.log" -p "$blackbox read_verilog $netlist; hierarchy -top $top; \
    setattr -mod -unset keep_hierarchy *; flatten -noscopeinfo -separator /; write_json $out/${side}.json"
done

# Registers of the modules whose netlists differ, proved one next state at a
# time against the released netlist. Every register output, port and macro
# pin is matched by name, so each proof stops at them.
python3 "$here/eco_modules.py" "$released" "$resynthesized" "$top" > "$out/modules.txt"
echo "eco_prepare: modules that differ: $(tr '\n' ' ' < "$out/modules.txt")"
select=""
while IFS= read -r path; do
  if test -z "$path"; then
    select="$select w:*/D"
  else
    select="$select w:$path/*/D"
  fi
done < "$out/modules.txt"
if test -z "$select"; then
  : > "$out/equiv.log"
else
  terms=$(echo "$select" | wc -w)
  kept="$select"
  for term in $(seq 1 $((terms + 2))); do
    kept="$kept %u"
  done
  proved="$select"
  for term in $(seq 2 "$terms"); do
    proved="$proved %u"
  done
  yosys -q -l "$out/equiv.log" -p "$blackbox read_rtlil $out/released.il; read_rtlil $out/resynthesized.il; async2sync; \
    rename -hide w:* x:* w:*/IQN w:*/IQ $kept %d; \
    equiv_make released_top resynthesized_top equiv; \
    equiv_simple $proved %ci1 t:\$equiv %i; equiv_status equiv"
fi

python3 "$here/eco_cones.py" --top "$top" --present "$cells" --equiv-log "$out/equiv.log" \
  "$out/released.json" "$out/resynthesized.json" "$out/edits.txt"
