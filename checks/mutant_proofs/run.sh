#!/bin/bash
# usage: checks/mutant_proofs/run.sh [mutant folder] [proofs in parallel]
set -u
folder=${1:-build/signoff/mlse_top/mutants}
jobs=${2:-1}
out=build/mutant_proofs
here=checks/mutant_proofs
mkdir -p $out

if [ ! -f $folder/mutated.v ]; then
  echo "FAIL no mutated.v in $folder"
  exit 1
fi

# design and scopes, shared by every proof
python3 $here/prepare.py $folder/mutated.v $out/design.v || exit 1
for step in design spine lane4 lane6; do
  if ! yosys -q -l $out/$step.log -s $here/$step.ys > /dev/null; then
    echo "FAIL $step: see $out/$step.log"
    exit 1
  fi
done

# one miter and one dprove run for each line of proofs.txt
prove() {
  local number=$1
  mkdir -p $out/$number
  if ! yosys -q -l $out/$number/miter.log -s $here/m$number.ys > /dev/null \
    || ! python3 $here/prune.py $out/$number/miter.il \
    || ! yosys -q -l $out/$number/aiger.log -p "read_rtlil $out/$number/miter.il; script $here/aiger.ys; write_aiger -zinit $out/$number/miter.aig" > /dev/null; then
    echo "miter failed" > $out/$number/result
    return
  fi
  local start=$(date +%s)
  timeout 3600 yosys-abc -c "read $out/$number/miter.aig; print_stats; dprove -v -r -T 3000" > $out/$number/dprove.log 2>&1
  local seconds=$(( $(date +%s) - start ))
  local line=$(grep -E "^Networks are" $out/$number/dprove.log | tail -n 1)
  echo "${line:-no result} ($seconds s)" > $out/$number/result
}
export -f prove
export out here
grep -v '^#' $here/proofs.txt | awk '{print $1}' | xargs -P $jobs -I{} bash -c 'prove {}'

# survivors must be proved, caught mutants must show a difference
status=0
while read number scope expect; do
  case $number in "#"*|"") continue ;; esac
  result=$(cat $out/$number/result 2> /dev/null || echo "not run")
  case "$expect:$result" in
    proved:"Networks are equivalent"*) verdict=PASS ;;
    differs:"Networks are not equivalent"*) verdict=PASS ;;
    differs:"Networks are NOT EQUIVALENT"*) verdict=PASS ;;
    *) verdict=FAIL; status=1 ;;
  esac
  echo "$verdict mutant $number ($scope, expected $expect): $result"
done < $here/proofs.txt
exit $status
