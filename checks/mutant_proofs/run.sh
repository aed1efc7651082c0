#!/bin/bash
# usage: checks/mutant_proofs/run.sh [mutant folder] [proofs in parallel] [list of proofs]
set -u
folder=${1:-build/signoff/mlse_top/mutants}
jobs=${2:-1}
here=checks/mutant_proofs
list=${3:-$here/proofs.txt}
out=build/mutant_proofs
mkdir -p $out

if [ ! -f $folder/mutated.v ]; then
  echo "FAIL no mutated.v in $folder"
  exit 1
fi
if [ ! -f $list ]; then
  echo "FAIL no list of proofs $list"
  exit 1
fi

# Each draw has its own list. Its verdicts must match the draw's, so that a
# list is never run against a draw whose numbers mean other mutations.
entries=$(grep -v -e '^#' -e '^$' $list)
if [ -f $folder/mutants.csv ]; then
  while read number scope expect; do
    verdict=$(awk -F, -v number=$number '$1 == number { print $3 }' $folder/mutants.csv)
    case "$expect:$verdict" in
      proved:survived|differs:caught) ;;
      *) echo "FAIL mutant $number is '${verdict:-not drawn}' in $folder/mutants.csv, $list expects it $expect"; exit 1 ;;
    esac
  done <<< "$entries"
fi
scopes=$(awk '{ print $2 }' <<< "$entries" | sort -u)

# design and the scopes that the list names, shared by every proof
python3 $here/prepare.py $folder/mutated.v $out/design.v || exit 1
for step in design $(grep -x -e spine -e lane4 -e lane6 <<< "$scopes"); do
  if ! yosys -q -l $out/$step.log -s $here/$step.ys > /dev/null; then
    echo "FAIL $step: see $out/$step.log"
    exit 1
  fi
done

# The distributor scope is cut at the module's own ports, from the named
# netlist that the mutated one was made from.
if grep -q -x distributor <<< "$scopes"; then
  mkdir -p $out/distributor
  if ! python3 $here/distributor/distributor.py $folder/rtl.json rtl/mlse_distributor.sv $out/distributor/distributor.json $out/distributor/scope.v \
    || ! yosys -q -l $out/distributor/scope.log -s $here/distributor/scope.ys > /dev/null; then
    echo "FAIL distributor scope: see $out/distributor/scope.log"
    exit 1
  fi
fi

# One miter and one dprove run for each line of the list. A proof takes its
# script mN.ys from its folder if there is one, else it is mutant N of the
# command's select in the named scope.
prove() {
  local proof=$1 scope=$2
  local number=$(basename $proof)
  local script=$here/$(dirname $proof)/m$number.ys
  local miter="script $script"
  [ -f $script ] || miter="read_rtlil $out/$scope.il; read_verilog -DMUTANT=$number $here/select.v; script $here/miter.ys; write_rtlil $out/$proof/miter.il"
  mkdir -p $out/$proof
  if ! yosys -q -l $out/$proof/miter.log -p "$miter" > /dev/null \
    || ! python3 $here/prune.py $out/$proof/miter.il \
    || ! yosys -q -l $out/$proof/aiger.log -p "read_rtlil $out/$proof/miter.il; script $here/aiger.ys; write_aiger -zinit $out/$proof/miter.aig" > /dev/null; then
    echo "miter failed" > $out/$proof/result
    return
  fi
  # a proof may name its own ABC commands in a .abc file beside its script
  local commands="dprove -v -r -T 3000"
  local own=$here/$(dirname $proof)/m$number.abc
  [ -f $own ] && commands=$(cat $own)
  local start=$(date +%s)
  (cd $out/$proof && timeout 3600 yosys-abc -c "read miter.aig; print_stats; $commands" > dprove.log 2>&1)
  local seconds=$(( $(date +%s) - start ))
  local line=$(grep -E "^Networks are|was asserted in frame" $out/$proof/dprove.log | tail -n 1)
  echo "${line:-no result} ($seconds s)" > $out/$proof/result
}

# A scope with a folder of its own keeps its scripts and results there, and
# so does a list outside this folder.
draw=$(realpath --relative-to=$here $(dirname $list))
proof_name() {
  if [ -d $here/$2 ]; then echo $2/$1
  elif [ $draw != . ]; then echo $draw/$1
  else echo $1
  fi
}
export -f prove
export out here
while read number scope expect; do echo "$(proof_name $number $scope) $scope"; done <<< "$entries" \
  | xargs -P $jobs -L 1 bash -c 'prove $0 $1'

# survivors must be proved, caught mutants must show a difference
status=0
while read number scope expect; do
  result=$(cat $out/$(proof_name $number $scope)/result 2> /dev/null || echo "not run")
  case "$expect:$result" in
    proved:"Networks are equivalent"*) verdict=PASS ;;
    differs:"Networks are not equivalent"*) verdict=PASS ;;
    differs:"Networks are NOT EQUIVALENT"*) verdict=PASS ;;
    differs:*"was asserted in frame"*) verdict=PASS ;;
    *) verdict=FAIL; status=1 ;;
  esac
  echo "$verdict mutant $number ($scope, expected $expect): $result"
done <<< "$entries"
exit $status
