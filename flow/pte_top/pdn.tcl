# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# The top's own cells get the partitions' rails and M5 and M6 straps. M7 straps cross the
# whole die and join the partitions' M6 supply pins.
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.76 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.24 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays stand 34 nm apart where the rules want 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# PARTITIONS
define_pdn_grid -name partitions -macro -cells pte_lane -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMS
# Their supply pins are M4 bars across the whole width. The core's M5 straps, 4.32 um apart,
# left one VDD strap over an 8.4 um regfile, and the regfile's current then went down one
# column of vias. Each memory gets M5 straps of its own every 1.08 um, joined to the M6
# straps above.
define_pdn_grid -name srams -macro -cells {fakeregfile_64x64 fakeram_256x128} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.12 -pitch 1.08 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
