# Timing repair may take out a buffer whose input is a port, and a port then
# meets logic directly. Every net between a port and its one buffer is kept
# as it is, so later repairs size the buffer but never remove it.
set kept_port_nets 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] == 1} {
    $net setDoNotTouch 1
    incr kept_port_nets
  }
}
puts "port buffers: $kept_port_nets port nets kept"
