# Sourced by the test scripts: check RESULT TEXT prints PASS or FAIL for a result code and sets
# status to 1 on a failure.
status=0

check() {
  if [ "$1" = 0 ]; then
    echo "PASS $2"
  else
    echo "FAIL $2"
    status=1
  fi
}
