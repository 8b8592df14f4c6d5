#!/usr/bin/env bash
# Cell list script test

set -u
cd "$(dirname "$0")/.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Check one run's exit code and one line of its output
expect() {
  local name=$1 code=$2 line=$3
  shift 3
  echo "test_cell_list: $name"
  "$@" >"$work/$name.log" 2>&1
  local got=$?
  if [[ $got -eq $code ]] && grep -qF -- "$line" "$work/$name.log"; then
    echo "test_cell_list: $name passed (exit $got)"
    passed=$((passed + 1))
  else
    echo "test_cell_list: $name FAILED (exit $got, expected $code and '$line')"
    cat "$work/$name.log"
    failed=$((failed + 1))
  fi
}

# Derive the list from the installed library
expect derive 0 "approved" python3 scripts/cell_list.py derive --out "$work/cells"
for file in approved.txt dont_use.txt dont_use.tcl cells.tsv; do
  expect "written_$file" 0 "$file" ls "$work/cells/$file"
done

# Check the rules on a few cells
for cell in AOI211x1_ASAP7_75t_R AOI322xp5_ASAP7_75t_SL FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_R \
    DFFHQNx1_ASAP7_75t_R INVxp67_ASAP7_75t_R; do
  expect "barred_$cell" 0 "$cell" grep -x "$cell" "$work/cells/dont_use.txt"
done
for cell in AOI21x1_ASAP7_75t_R NAND2x1p5_ASAP7_75t_R SDFHx1_ASAP7_75t_R SDFLx2_ASAP7_75t_L \
    ICGx1_ASAP7_75t_R AO221x1_ASAP7_75t_R FILLERxp5_ASAP7_75t_R TAPCELL_ASAP7_75t_SL \
    TIELOx1_ASAP7_75t_R; do
  expect "approved_$cell" 0 "$cell" grep -x "$cell" "$work/cells/approved.txt"
done

# Report hand-written netlists
cells=(--cells "$work/cells/cells.tsv")
expect report_bad 1 "CELL LIST FAIL" \
  python3 scripts/cell_list.py report tests/cases/cell_list_bad.v --level bad "${cells[@]}"
expect report_bad_names 1 "FAx1_ASAP7_75t_L" \
  python3 scripts/cell_list.py report tests/cases/cell_list_bad.v --level bad "${cells[@]}"
expect report_slvt 1 "is over 28%" \
  python3 scripts/cell_list.py report tests/cases/cell_list_slvt.v --level slvt "${cells[@]}"
expect report_unknown_macro 1 "fakeregfile_128x64 (not in the library)" \
  python3 scripts/cell_list.py report tests/cases/cell_list_good.v --level good "${cells[@]}"
expect report_good 0 "CELL LIST PASS" \
  python3 scripts/cell_list.py report tests/cases/cell_list_good.v --level good \
  --macro fakeregfile_128x64 "${cells[@]}"
expect report_missing 2 "no netlist" \
  python3 scripts/cell_list.py report tests/cases/missing.v --level none "${cells[@]}"

# Count spare cells apart, in submodules too, and still hold them to the list
spares=(--spares spare_ "${cells[@]}")
expect report_spares 0 "spare_*                 0       7       0       0        7" \
  python3 scripts/cell_list.py report tests/cases/cell_list_spares.v --level spares "${spares[@]}"
expect report_spares_all 0 "all with spares         7       7       1       0       15" \
  python3 scripts/cell_list.py report tests/cases/cell_list_spares.v --level spares "${spares[@]}"
expect report_spares_none 2 "no instance under cell_list_good is named spare_*" \
  python3 scripts/cell_list.py report tests/cases/cell_list_good.v --level good --macro fakeregfile_128x64 "${spares[@]}"
expect report_spares_barred 1 "FAx1_ASAP7_75t_L" \
  python3 scripts/cell_list.py report tests/cases/cell_list_bad.v --level bad --spares u_a "${cells[@]}"

# Give the spares' area on their row, the other rows without them and the share with them
lef_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
lefs=(--lef "$lef_dir"/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef "$lef_dir"/fakeregfile_128x64.lef)
expect report_spares_area 0 "spare_*                 0       7       0       0        7       0.846" \
  python3 scripts/cell_list.py report tests/cases/cell_list_spares.v --level spares "${spares[@]}" "${lefs[@]}"
expect report_spares_rest 0 "all                     7       0       1       0        8       1.079" \
  python3 scripts/cell_list.py report tests/cases/cell_list_spares.v --level spares "${spares[@]}" "${lefs[@]}"
expect report_spares_total 0 "all with spares         7       7       1       0       15       1.925" \
  python3 scripts/cell_list.py report tests/cases/cell_list_spares.v --level spares "${spares[@]}" "${lefs[@]}"
expect report_spares_share 0 "SLVT share: 1 of 14 standard cells, 7 of them spares, 7.1%" \
  python3 scripts/cell_list.py report tests/cases/cell_list_spares.v --level spares "${spares[@]}" "${lefs[@]}"

# Report a level without spares, and fail one that holds them or a cell without a size
expect report_no_spares 0 "SLVT share: 1 of 9 standard cells, no spares in the level" \
  python3 scripts/cell_list.py report tests/cases/cell_list_good.v --level good --macro fakeregfile_128x64 \
  --no-spares spare_ "${cells[@]}" "${lefs[@]}"
expect report_no_spares_held 1 "7 instances named spare_* in a level without spares" \
  python3 scripts/cell_list.py report tests/cases/cell_list_spares.v --level spares --no-spares spare_ \
  "${cells[@]}" "${lefs[@]}"
expect report_spares_unsized 2 "no SIZE in the LEFs for 6 cells" \
  python3 scripts/cell_list.py report tests/cases/cell_list_spares.v --level spares "${spares[@]}" \
  --lef "$lef_dir"/asap7sc7p5t_28_R_1x_220121a.lef

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
