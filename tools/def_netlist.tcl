# Verilog netlist of a placed DEF, for equivalence
set def $::env(EQUIV_DEF)
set netlist $::env(EQUIV_NETLIST)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $def

# Taps and fill carry no logic and have no Liberty view
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[string match {TAPCELL*} [$cell getName]] || [string match {FILLER*} [$cell getName]] || [string match {DECAP*} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist
