# ------------------------------------------------------------------
#  power.tcl    power grid helpers
# ------------------------------------------------------------------

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# M1 and M2 rails on every row, tied to the M5 and M6 straps
proc cell_grid {grid pins} {
  define_pdn_grid -name $grid -voltage_domains CORE -pins $pins
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

# SRAM supply pins are M4 stripes across the macro, reached by M5
# straps over it that the cell grid's M6 straps cross
proc sram_grid {grid masters halo} {
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $masters \
    -halo [list $halo $halo $halo $halo]
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}
