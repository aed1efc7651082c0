# The first rule that matches a pin wins, so the switched lanes come first.
dict for {number lane} $lanes {
  if {$number >= 4} {
    regsub -all {[^A-Za-z0-9_]} [$lane getName] {\\&} pattern
    add_global_connection -net VDD_SW -inst_pattern ^$pattern\$ -pin_pattern {^VDD$} -power
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Lanes 4 to 7 are on the switched rail, over the north row. Its region
# starts two rows above the spine, so that the spine's top rail stays whole.
set core [$block getCoreArea]
set north_region [odb::dbRegion_create $block switched]
odb::dbBox_create $north_region [$core xMin] [expr {$spine_high + round($row_step * $dbu)}] [$core xMax] [$core yMax]
set_voltage_domain -name Core -power VDD -ground VSS
set_voltage_domain -name switched -region switched -power VDD_SW -ground VSS

# The spine's rails reach M7 in via stacks, so that no M5 or M6 strap takes
# the spine's tracks. M8 and M9 repeat every 5 um, which puts every bump of
# the 50 um grid over the same straps.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.25
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.25
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name switched -voltage_domains switched -pins M9
add_pdn_stripe -grid switched -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid switched -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.25
add_pdn_stripe -grid switched -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.25
add_pdn_connect -grid switched -layers {M7 M8}
add_pdn_connect -grid switched -layers {M8 M9} -cut_pitch 0.114

# Lanes join the M7 straps from their M6 supply pins. The cut pitch is set
# in both directions, because pdngen's own packs the V6 cuts closer than the
# deck's spacing.
define_pdn_grid -name lanes -macro -cells mlse_lane -orient R0 -voltage_domains Core
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
define_pdn_grid -name switched_lanes -macro -cells mlse_lane -orient MX -voltage_domains switched
add_pdn_connect -grid switched_lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# The two domains' grids stop short of each other, so their VSS straps on M7
# are joined across the gap.
set vss [$block findNet VSS]
set m7 [[ord::get_db_tech] findLayer M7]
set region_low [expr {$spine_high + round($row_step * $dbu)}]
set below [dict create]
set above [dict create]
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M7" || [$box getDY] <= [$box getDX]} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMax] < $region_low && (![dict exists $below $x] || [$box yMax] > [lindex [dict get $below $x] 1])} {
      dict set below $x [list [$box xMin] [$box yMax] [$box xMax]]
    }
    if {[$box yMin] > $region_low && (![dict exists $above $x] || [$box yMin] < [dict get $above $x])} {
      dict set above $x [$box yMin]
    }
  }
}
set bridge [odb::dbSWire_create $vss ROUTED]
set bridges 0
dict for {x lower} $below {
  if {[dict exists $above $x]} {
    lassign $lower x_min y_max x_max
    odb::dbSBox_create $bridge $m7 $x_min $y_max $x_max [dict get $above $x] STRIPE
    incr bridges
  }
}
puts "grid: $bridges VSS bridges between the domains"
