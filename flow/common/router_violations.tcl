# violations left in a detailed router's report, one entry a violation
proc router_violations {path} {
  set violations 0
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $channel
  return $violations
}
