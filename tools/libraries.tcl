set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sram_library $lib_dir/fakeram_256x64.lib

proc slow_cell_libraries {flavours} {
  global lib_dir
  set files {}
  foreach flavour $flavours {
    foreach group {SIMPLE INVBUF AO OA SEQ} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]
    }
  }
  return $files
}
