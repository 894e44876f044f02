# Power grid and bumps of the square derivative
source [file dirname [info script]]/../flow/setup.tcl
set out_dir [stage_dir pdn]

read_db $layout_dir/scan/$design.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump array
# Bumps stand on a 50 um pitch centred on the die, VDD where column plus row is even and VSS elsewhere. Each
# bump column has two VDD and two VSS M9 straps under its 16 um pad, and a bump feeds the two of its own net.
set bump_pitch 50.0
set bump_columns [expr {max(1, round($die_width / $bump_pitch))}]
set bump_rows [expr {max(1, round($die_height / $bump_pitch))}]
set bump_x0 [expr {round(($die_width - ($bump_columns - 1) * $bump_pitch) / 2 / 0.08) * 0.08}]
set bump_y0 [expr {round(($die_height - ($bump_rows - 1) * $bump_pitch) / 2 / 0.08) * 0.08}]
set top_width 2.0
set top_spacing 2.4
set pair_step [expr {2 * ($top_width + $top_spacing)}]

# Strap offsets count from the core's lower left corner to the first strap's centre line
set m9_offset [expr {$bump_x0 - $core_x0 - 1.5 * ($top_width + $top_spacing)}]
# The grade's third M9 pair midway between the four-strap groups, which also puts M9 at the west and east edges.
# M8 straps stand 1.2 um apart in pairs 6.4 um apart, so M8 has 1.56 times the copper of the grade's five pairs a
# bump pitch: on the first routed build with the grade's M8 the corners farthest from a bump of their rail dropped
# 2.45% on VDD and 2.56% on VSS, and M8 and M9 took 44% of the resistive loss in those corners' quadrant.
set m8_spacing 1.2
set m8_pitch 6.4
set m8_offset [expr {$bump_y0 - $core_y0 - ($top_width + $m8_spacing) / 2}]
while {$m8_offset < 0} {
  set m8_offset [expr {$m8_offset + $m8_pitch}]
}
while {$m8_offset >= $m8_pitch} {
  set m8_offset [expr {$m8_offset - $m8_pitch}]
}

# Core grid
# M1 and M2 follow the rows as in the kit's grid. M5 keeps the kit's width and pitch and runs over the macros,
# where it lands on their M4 supply pins. The static drop at peak power set the layers above: the first routed
# grid (M6 0.288 um, M7 at 10.8 um, M8 at 25 um and M9 at 50 um, 1.6 um wide) dropped 3.0% on VDD and 3.7% on
# VSS, most of it along the M9 and M8 straps, so M6 is wider, M7 has M6's pitch, and M8 and M9 are at their
# widest (2 um) with twice as many straps, which gave 1.75% and 2.37%. The worst point was then in the south-west
# corner, below the lowest M8 pair, so the M8 lattice now starts one pitch lower (1.64% and 2.18% in a trial).
# M8 and M9 carry power alone. Straps of 2 um on M9 need more than 2 um between them, or the grid generator drops
# one of each pair.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch [expr {$bump_pitch / 2}] -offset $m9_offset \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch [expr {$bump_pitch / 2}] \
  -offset [expr {$m9_offset + $pair_step}] -extend_to_boundary
set quarter_spacing 1.2
set m9_quarter_offset [expr {$bump_x0 - $core_x0 + $bump_pitch / 4 - ($top_width + $quarter_spacing) / 2}]
while {$m9_quarter_offset >= $bump_pitch / 2} {
  set m9_quarter_offset [expr {$m9_quarter_offset - $bump_pitch / 2}]
}
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $quarter_spacing -pitch [expr {$bump_pitch / 2}] \
  -offset $m9_quarter_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The router's rules want V6 and V8 cuts further apart than the grid generator's default arrays
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid
# Every macro stands upright, so its horizontal M4 supply pins cross the M5 straps, which land on them
define_pdn_grid -name upright_macros -voltage_domains CORE -macro -cells $macro_masters \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid upright_macros -layers {M4 M5}

pdngen

# Bump sites
# Each bump lands on the two M9 straps of its net under a 16 um pad. Those landings are the supply nets' block
# pins and are listed for the static drop analysis.
set pad_size 16.0
set m9_left [expr {$core_x0 + $m9_offset - $top_width / 2}]
set bumps [open $out_dir/bumps.txt w]
puts $bumps "# bump net layer x_um y_um (landing centre on an M9 strap), generated by the power grid stage"
set m9 [[ord::get_db_tech] findLayer M9]
for {set row 0} {$row < $bump_rows} {incr row} {
  for {set column 0} {$column < $bump_columns} {incr column} {
    set net_name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set net [$block findNet $net_name]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    set left [expr {$m9_left + $column * $bump_pitch + ($net_name eq "VSS" ? $top_width + $top_spacing : 0)}]
    foreach side {west east} strap_left [list $left [expr {$left + $pair_step}]] {
      set bterm [odb::dbBTerm_create $net "${net_name}_bump_${row}_${column}_$side"]
      $bterm setIoType INOUT
      $bterm setSigType [$net getSigType]
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m9 [expr {round($strap_left * $dbu)}] [expr {round(($y - $pad_size / 2) * $dbu)}] \
        [expr {round(($strap_left + $top_width) * $dbu)}] [expr {round(($y + $pad_size / 2) * $dbu)}]
      $bpin setPlacementStatus FIRM
      puts $bumps [format "bump_%d_%d %s M9 %.3f %.3f" $row $column $net_name [expr {$strap_left + $top_width / 2}] $y]
    }
  }
}
close $bumps

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
