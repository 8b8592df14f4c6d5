#!/usr/bin/env bash
# Hand-off spare list test

set -u
cd "$(dirname "$0")/.."
python=${PYTHON:-python3}
work=${1:-build/handoff_spares_test}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Write a set of one level, its netlist with two spares and the given spare list
write_set() {
  local name=$1 set=$work/$1/kse_partition
  mkdir -p "$set"
  cat > "$set/kse_partition.v" <<'NETLIST'
module kse_partition (clk, a, y);
  input clk, a;
  output y;
  wire low;
  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(y));
  TIELOx1_ASAP7_75t_L spare_g00_tielo (.L(low));
  NAND2x1_ASAP7_75t_L spare_g00_nand2 (.A(low), .B(a), .Y());
endmodule
NETLIST
  cat > "$set/spares.csv"
}

# Run the manifest on one set and look for one line of its output
expect() {
  local name=$1 line=$2
  echo "handoff spares test: $name"
  "$python" scripts/handoff_manifest.py --handoff-dir "$work/$name" --reports "$work/none.json" > "$work/$name.log" 2>&1
  local got=$?
  if [[ $got -ne 0 ]] && grep -qF -- "$line" "$work/$name.log"; then
    echo "handoff spares test: $name passed (exit $got)"
    passed=$((passed + 1))
  else
    echo "handoff spares test: $name FAILED (exit $got, expected a failure and '$line')"
    cat "$work/$name.log"
    failed=$((failed + 1))
  fi
}

header=name,cell,x_um,y_um,group,status
tie=spare_g00_tielo,TIELOx1_ASAP7_75t_L,1.080,1.080,00,free
nand=spare_g00_nand2,NAND2x1_ASAP7_75t_L,1.944,1.080,00,used

# A good list is read, and the set then stops for want of a report
printf '%s\n' $header $tie $nand | write_set good
expect good "kse_partition/spares.csv: 2 spares, 1 used"

# Bad lists stop the manifest
printf '%s\n' name,cell,x,y,group,status $tie $nand | write_set header
expect header "does not begin with the columns"
printf '%s\n' $header | write_set empty
expect empty "lists no spare"
printf '%s\n' $header $tie ${nand/used/taken} | write_set state
expect state "line 3 is not a spare with a state of used or free"
printf '%s\n' $header $tie $nand spare_g01_nor2,NOR2x1_ASAP7_75t_L,3.024,1.080,01,free | write_set extra
expect extra "spare_g01_nor2 is not in kse_partition.v"
printf '%s\n' $header $tie | write_set missing
expect missing "spare_g00_nand2 of kse_partition.v is not listed"
printf '%s\n' $header $tie ${nand/NAND2x1/NAND2x2} | write_set cell
expect cell "spare_g00_nand2 is a NAND2x1_ASAP7_75t_L in kse_partition.v, not a NAND2x2_ASAP7_75t_L"
printf '%s\n' $header $tie $nand | write_set netlist
rm "$work/netlist/kse_partition/kse_partition.v"
expect netlist "kse_partition.v not found, so"

echo "handoff spares test: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
