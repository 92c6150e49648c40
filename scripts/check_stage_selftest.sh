#!/usr/bin/env bash
# Stage checks against broken inputs
set -uo pipefail

place_dir=${PLACE_DIR:-build/place}
scratch=$place_dir/selftest/stage
sdc=${FUNC_SDC:-flow/sdc/func.sdc}
database=$place_dir/2_pdn.odb
openroad=(${OPENROAD:-openroad} -no_splash -no_init -exit)
mkdir -p "$scratch"
passed=0
failed=0

for file in "$sdc" "$database" "$KIT_TCL"; do
  if [ ! -f "$file" ]; then
    echo "check_stage_selftest: missing $file"
    exit 1
  fi
done

# Run the stage check and expect it to fail with a given line
expect_failure() {
  local name=$1 checks=$2 db=$3 constraints=$4 pattern=$5
  echo "check_stage_selftest: $name"
  STAGE_CHECKS="$checks" CHECK_DB=$db SDC_FILE=$constraints CHECK_DIR=$scratch/$name \
    "${openroad[@]}" -log "$scratch/$name.log" flow/check_stage.tcl > /dev/null 2>&1
  local status=$?
  if [ $status -eq 1 ] && grep -q "$pattern" "$scratch/$name.log"; then
    echo "check_stage_selftest: PASS $name: $(grep -m1 "$pattern" "$scratch/$name.log")"
    passed=$((passed + 1))
  else
    echo "check_stage_selftest: FAIL $name: exit $status, no line '$pattern' in $scratch/$name.log"
    failed=$((failed + 1))
  fi
}

# Write a database with one edit made by a Tcl snippet
broken_database() {
  local name=$1 edit=$2
  cat > "$scratch/$name.tcl" <<EOF
read_db $database
set block [ord::get_db_block]
set macro ""
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] isBlock]} { set macro \$inst; break }
}
$edit
write_db $scratch/$name.odb
EOF
  "${openroad[@]}" "$scratch/$name.tcl" > "$scratch/$name.edit.log" 2>&1 || {
    echo "check_stage_selftest: cannot write $scratch/$name.odb"; cat "$scratch/$name.edit.log"; exit 1; }
}

# A constraint that matches nothing
cp "$sdc" "$scratch/unmatched.sdc"
echo 'set_input_delay -clock core_clk -max 100 [get_ports no_such_port]' >> "$scratch/unmatched.sdc"
expect_failure unmatched sdc "$database" "$scratch/unmatched.sdc" "FAIL sdc"

# An output without its delay
grep -v 'set_output_delay.*ro_valid' "$sdc" > "$scratch/unconstrained.sdc"
if cmp -s "$sdc" "$scratch/unconstrained.sdc"; then
  echo "check_stage_selftest: the SDC has no ro_valid output delay to remove"
  exit 1
fi
expect_failure unconstrained sdc "$database" "$scratch/unconstrained.sdc" "FAIL constrained.*unconstrained endpoints"

# A macro turned R180 and moved off the rows
broken_database turned 'lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setOrient R180
$macro setLocation [expr {$x + 1}] [expr {$y + 1}]
$macro setPlacementStatus FIRM'
expect_failure turned macros "$scratch/turned.odb" "$sdc" "FAIL macros.*orientation R180"

# Two macros on top of each other
broken_database overlapping 'set other ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ne $macro} { set other $inst; break }
}
lassign [$macro getLocation] x y
$other setPlacementStatus PLACED
$other setLocation $x $y
$other setPlacementStatus FIRM'
expect_failure overlapping macros "$scratch/overlapping.odb" "$sdc" "FAIL macros.*overlaps"

# A macro with its VDD pin off the net
broken_database unpowered '[$macro findITerm VDD] disconnect'
expect_failure unpowered supplies "$scratch/unpowered.odb" "$sdc" "FAIL supplies.*supply pins off their net"

echo "check_stage_selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
