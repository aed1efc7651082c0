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

# The distributor scope is cut at the module's own ports, from the named
# netlist that the mutated one was made from.
mkdir -p $out/distributor
if ! python3 $here/distributor/distributor.py $folder/rtl.json rtl/mlse_distributor.sv $out/distributor/distributor.json $out/distributor/scope.v \
  || ! yosys -q -l $out/distributor/scope.log -s $here/distributor/scope.ys > /dev/null; then
  echo "FAIL distributor scope: see $out/distributor/scope.log"
  exit 1
fi

# one miter and one dprove run for each line of proofs.txt
prove() {
  local proof=$1
  mkdir -p $out/$proof
  if ! yosys -q -l $out/$proof/miter.log -s $here/$(dirname $proof)/m$(basename $proof).ys > /dev/null \
    || ! python3 $here/prune.py $out/$proof/miter.il \
    || ! yosys -q -l $out/$proof/aiger.log -p "read_rtlil $out/$proof/miter.il; script $here/aiger.ys; write_aiger -zinit $out/$proof/miter.aig" > /dev/null; then
    echo "miter failed" > $out/$proof/result
    return
  fi
  # a proof may name its own ABC commands in a .abc file beside its script
  local commands="dprove -v -r -T 3000"
  local own=$here/$(dirname $proof)/m$(basename $proof).abc
  [ -f $own ] && commands=$(cat $own)
  local start=$(date +%s)
  (cd $out/$proof && timeout 3600 yosys-abc -c "read miter.aig; print_stats; $commands" > dprove.log 2>&1)
  local seconds=$(( $(date +%s) - start ))
  local line=$(grep -E "^Networks are|was asserted in frame" $out/$proof/dprove.log | tail -n 1)
  echo "${line:-no result} ($seconds s)" > $out/$proof/result
}

# a scope with a folder of its own keeps its scripts and results there
proof_name() {
  if [ -d $here/$2 ]; then echo $2/$1; else echo $1; fi
}
export -f prove
export out here
grep -v '^#' $here/proofs.txt | while read number scope expect; do proof_name $number $scope; done \
  | xargs -P $jobs -I{} bash -c 'prove {}'

# survivors must be proved, caught mutants must show a difference
status=0
while read number scope expect; do
  case $number in "#"*|"") continue ;; esac
  result=$(cat $out/$(proof_name $number $scope)/result 2> /dev/null || echo "not run")
  case "$expect:$result" in
    proved:"Networks are equivalent"*) verdict=PASS ;;
    differs:"Networks are not equivalent"*) verdict=PASS ;;
    differs:"Networks are NOT EQUIVALENT"*) verdict=PASS ;;
    differs:*"was asserted in frame"*) verdict=PASS ;;
    *) verdict=FAIL; status=1 ;;
  esac
  echo "$verdict mutant $number ($scope, expected $expect): $result"
done < $here/proofs.txt
exit $status
