# Top power grid

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2 and straps on M5 in the band and channels, mesh on M8 and M9, supply pins on M9. Offsets count
# from the core, which starts 1.08 um above the die's south edge: the M8 offset of 0.92 keeps the horizontal straps,
# and so the via stacks that feed the partitions, where they stood when the core started at the die's edge.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 0.8 -pitch 10.8 -offset 0.92
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Give the stacks through V6 a wider cut pitch, because the default array breaks the V6 spacing rule.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
# Give V8 a wider cut pitch, because the default array breaks the GDS wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: stacks from their M5 pins to the M8 straps, through M6 and M7 only at the stacks
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells bank_group -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.34 0.08}

# SRAM and queues: M5 straps land on their M4 rails
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeregfile_64x64} -halo {1 1 1 1}
add_pdn_connect -grid memories -layers {M4 M5}
