source $flow_dir/settings/power_grid.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {grid layer settings} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $settings width] \
    -spacing [dict get $settings spacing] -pitch [dict get $settings pitch] \
    -offset [dict get $settings offset]
}

# core: rails, sparse M5, and the M8/M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $m5_strap
strap core M8 $m8_strap
strap core M9 $m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Macro grids keep no halo of their own: the core straps then still reach the
# last rail beside each macro. Each stack from M5 to M8 gets few cut rows,
# because its M6 and M7 pads block the tracks of the wide buses that cross
# above, so the stacks are many and thin.
define_pdn_grid -name line_columns -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {0 0 0 0} -orient {R0 MY}
strap line_columns M5 $macro_m5_strap
add_pdn_connect -grid line_columns -layers {M4 M5}
add_pdn_connect -grid line_columns -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8 -max_rows $line_stack_rows

define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x256} \
  -halo {0 0 0 0} -orient {R0 MY}
strap memories M5 $macro_m5_strap
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8 -max_rows $stack_rows

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
