# One view a session, and each corner's Liberty alone, since with several
# corners loaded every view would get the slow clock-to-output.
set view $::env(VIEW)
set level $::env(LEVEL)
set out $::env(OUT)
if {$view in {parasitics liberty}} {
  set ::env(CORNERS) $::env(CORNER)
}
source flow/common/libraries.tcl
read_db $::env(DATABASE)
file mkdir $out

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  exit
}

# physical cells without a function stay in the netlist with supply pins alone
if {$view eq "netlist"} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$level.v
  write_verilog -include_pwr_gnd $out/$level.pg.v
  exit
}

set corner $::env(CORNER)
set tag [string tolower [dict get $corner_tag $corner]]
source $platform/setRC.tcl

if {$view eq "parasitics"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/${level}_$tag.spef
  exit
}

read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_timing_model -corner $corner -library_name ${level}_$tag $out/${level}_$tag.lib
